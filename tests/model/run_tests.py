import importlib
import pathlib
import sys
import traceback

here = pathlib.Path(__file__).resolve().parent
sys.path[:0] = [str(here.parents[1]), str(here)]

passed = 0
failed = []
for path in sorted(here.glob("test_*.py")):
    module = importlib.import_module(path.stem)
    for name in sorted(vars(module)):
        test = getattr(module, name)
        if not name.startswith("test_") or not callable(test):
            continue
        try:
            test()
        except Exception:
            failed.append("%s::%s" % (path.name, name))
            print("FAILED %s::%s" % (path.name, name))
            traceback.print_exc()
        else:
            passed += 1

if passed + len(failed) == 0:
    print("no tests found")
    sys.exit(1)
print("%d passed, %d failed" % (passed, len(failed)))
sys.exit(1 if failed else 0)
