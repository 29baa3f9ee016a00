"""Port-group slacks of spdm_top's Liberty views against flat timing: liberty_readback.py "TIMER" CORNER..."""
import os
import shlex
import subprocess
import sys

SCRIPT = "scripts/liberty_readback.tcl"
GROUPS = ["doe_in", "doe_out", "link_in", "link_out", "ring_in", "ring_out", "scan_in", "scan_out", "ring_scan_in",
          "ring_scan_out", "resets"]
# the clock whose mean register arrival the group's budget counts from
GROUP_CLOCKS = {group: "ring_clk" if group.startswith("ring") else "clk" for group in GROUPS}
LOG_DIR = os.path.join(os.environ.get("VIEW_DIR", "build/views"), "readback")


def session(timer, corner, part, derates=True):
    environment = dict(os.environ, READBACK_CORNER=corner, READBACK_PART=part, READBACK_DERATES="1" if derates else "0")
    name = f"{corner}_{part}{'' if derates else '_underated'}"
    result = subprocess.run(shlex.split(timer) + [SCRIPT], env=environment, capture_output=True, text=True)
    with open(f"{LOG_DIR}/{name}.log", "w") as log:
        log.write(result.stdout + result.stderr)
    if result.returncode:
        sys.exit(f"liberty_readback: the {name} session ended with {result.returncode}, see {LOG_DIR}/{name}.log")
    found = {}
    for line in result.stdout.splitlines():
        words = line.split()
        if words[:1] == ["readback"]:
            found[(words[2], words[3])] = None if words[4] == "none" else float(words[4])
        elif words[:1] == ["latency"]:
            found[tuple(words[:3])] = [float(word) for word in words[3:]]
        elif words[:1] == ["mean_arrival"]:
            found[tuple(words[:2])] = float(words[2])
    missing = [(group, check) for group in GROUPS for check in ("setup", "hold") if (group, check) not in found]
    if missing:
        sys.exit(f"liberty_readback: the {name} session gave no figure for {missing}")
    return found


def figure(value):
    return "none" if value is None else f"{value:.1f}"


def main(timer, *corners):
    if not corners:
        sys.exit("liberty_readback: no corner given")
    os.makedirs(LOG_DIR, exist_ok=True)
    print("Liberty views read back against flat timing of the final layout (ps), func mode")
    print("flat: final DEF with sign-off's SPEF of the corner; view: the corner's spdm_top_CORNER.lib as a black box;")
    print("both under constraints/spdm_top.sdc. shifted: the view's slack moved by the mean register arrival, which")
    print("the flat budget counts from (inputs' setup and outputs' hold down, the others up). underated: the view")
    print("without the constraints' derates, which its arcs already hold.")
    for corner in corners:
        flat = session(timer, corner, "flat")
        view = session(timer, corner, "view")
        underated = session(timer, corner, "view", derates=False)
        mean = {clock: flat.get(("mean_arrival", clock)) for clock in ("clk", "ring_clk")}
        if None in mean.values():
            sys.exit(f"liberty_readback: no mean arrival in the flat session at {corner}")

        print(f"\n{corner}: clock insertion from the port (min, mean, max over the clock pins)")
        for key in sorted(key for key in flat if key[0] == "latency"):
            count, low, average, high = flat[key]
            print(f"  {key[1]:9s} {key[2]:10s} {int(count):5d} pins  {low:7.1f} {average:7.1f} {high:7.1f}")
        print(f"  mean register arrival, as the budgets take it: clk {mean['clk']:.1f}, ring_clk {mean['ring_clk']:.1f}")

        print(f"\n{corner}: worst slack by port group")
        print(f"  {'group':13s} {'check':5s} {'flat':>8s} {'view':>8s} {'view-flat':>9s} {'shifted':>8s} "
              f"{'-flat':>7s} {'underated':>9s} {'-flat':>7s}")
        for group in GROUPS:
            for check in ("setup", "hold"):
                flat_slack = flat[(group, check)]
                view_slack = view[(group, check)]
                plain_slack = underated[(group, check)]
                row = [figure(flat_slack), figure(view_slack)]
                if flat_slack is None or view_slack is None:
                    row += ["", "", "", "", ""]
                else:
                    # Inputs' setup and outputs' hold gain the mean arrival in the view, the other two lose it.
                    sign = 1 if group.endswith("_out") == (check == "hold") else -1
                    shift = 0.0 if group == "resets" else sign * mean[GROUP_CLOCKS[group]]
                    shifted = view_slack - shift
                    shifted_plain = plain_slack - shift
                    row += [f"{view_slack - flat_slack:+.1f}", f"{shifted:.1f}", f"{shifted - flat_slack:+.1f}",
                            f"{shifted_plain:.1f}", f"{shifted_plain - flat_slack:+.1f}"]
                print(f"  {group:13s} {check:5s} {row[0]:>8s} {row[1]:>8s} {row[2]:>9s} {row[3]:>8s} {row[4]:>7s} "
                      f"{row[5]:>9s} {row[6]:>7s}")
    print("\nliberty readback: done")


if __name__ == "__main__":
    main(*sys.argv[1:])
