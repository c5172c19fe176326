# floorplan and scan targets, on the placed layout and on small faulty layouts that the check must reject
.PHONY: check-targets check-targets-cases power-sources

check-targets: placed-def
	$(PYTHON) scripts/check_targets.py --placed $(PLACED_DEF) --floorplan $(FLOORPLAN_DEF) \
	  --settings flow/config.mk --level $(LEVEL) --utilization $(UTILIZATION_PCT) --chains $(CHAIN_REPORT)

check-targets-cases:
	tests/cases/targets/run_cases.sh

# feed points of the sign-off run, from the power grid and the bump array
power-sources: placed-def
	$(PYTHON) scripts/power_sources.py --def $(PLACED_DEF) --outline $(OUTLINE).json \
	  --output signoff/$(LEVEL).power.toml
