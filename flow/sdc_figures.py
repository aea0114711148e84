import json
import sys

# each hand-off SDC must give the sign-off's worst setup and hold of its mode and corner
# to within 1% of the mode's clk period

report = json.load(open(sys.argv[1]))
figures = report.get("figures", {})
failed = False
print(f"sign-off run {sys.argv[1]}, level {report.get('name', 'unnamed')}, clk {figures.get('period_clk_ns')} ns")
print(f"{'mode':6} {'corner':6} {'check':5} {'hand-off':>10} {'sign-off':>10} {'difference':>10} {'limit':>7}")
compared = 0
for path in sys.argv[2:]:
    for line in open(path):
        mode, corner, period, setup, hold = line.split()
        limit = 0.01 * float(period)

        # A functional SDC is checked only against the run of its own grade's level, which
        # the clk period tells apart.
        if mode == "func" and ("period_clk_ns" not in figures or abs(float(period) - float(figures["period_clk_ns"])) > 1e-6):
            print(f"{mode:6} {corner:6} clk period {float(period):g} ns, the level's is "
                  f"{figures.get('period_clk_ns', 'missing')}  FAIL")
            failed = True
            continue

        for check, measured in (("setup", float(setup)), ("hold", float(hold))):
            keys = [key for key in figures if key.startswith(f"{check}_slack_{mode}_{corner}_") and key.endswith("_ns")]
            if len(keys) != 1:
                print(f"{mode:6} {corner:6} {check:5} {measured:10.4f} {'missing':>10}")
                failed = True
                continue
            reference = float(figures[keys[0]])
            difference = measured - reference
            verdict = "" if abs(difference) <= limit else "  FAIL"
            failed |= bool(verdict)
            compared += 1
            print(f"{mode:6} {corner:6} {check:5} {measured:10.4f} {reference:10.4f} {difference:10.4f} {limit:7.3f}{verdict}")
if not compared:
    failed = True
if failed:
    print(f"SDC CHECK FAIL: {report.get('name', 'unnamed')}")
    sys.exit("the hand-off SDC does not reproduce the sign-off's slack")
print(f"SDC CHECK PASS: {report.get('name')}, {compared} figures within 1% of the period")
