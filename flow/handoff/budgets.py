import pathlib
import sys
import tomllib


def entries(path, root):
    data = tomllib.loads(path.read_text())
    included = data.get("include", [])
    if isinstance(included, str):
        included = [included]
    clocks = []
    ports = []
    for name in included:
        more_clocks, more_ports = entries(root / name, root)
        clocks += more_clocks
        ports += more_ports
    timing = data.get("timing", {})
    return clocks + timing.get("clock", []), ports + timing.get("port", [])


def delays(entry, direction):
    # budgets in ps, or in percent of the period of the delay's clock
    if f"{direction}_ns" in entry:
        low, high = entry[f"{direction}_ns"]
        return f"ps {low * 1000:g} {high * 1000:g}"
    low, high = entry[f"{direction}_pct"]
    return f"pct {low:g} {high:g}"


config = pathlib.Path(sys.argv[1])
root = pathlib.Path(sys.argv[2])
clocks, ports = entries(config, root)

print("set budget_clocks {")
for clock in clocks:
    hold, setup = clock["uncertainty_ns"]
    modes = " ".join(clock.get("modes", ["*"]))
    print(f"  {{{clock['name']} {{{modes}}} {clock['period_ns'] * 1000:g} {hold * 1000:g} {setup * 1000:g}}}")
print("}")
print("set budget_ports {")
for port in ports:
    modes = " ".join(port.get("modes", ["*"]))
    print(f"  {{{port['name']} {{{modes}}} {{{delays(port, 'input')}}} {{{delays(port, 'output')}}}"
          f" {port['driver']} {port['load_ff']:g}}}")
print("}")
