# timing tables of the signed-off layout, by interface, unit and macro
.PHONY: tables
