#!/usr/bin/env python3
"""Reads the unit testbench's log, checks that every case ran and passed, and prints the figures."""

import re
import sys
from pathlib import Path

CASE_RE = re.compile(r"^CASE (\S+)\s+program (\d+) step (\d+) cycles (\d+) issues (\d+) (pass|FAIL)$")
TOTAL_RE = re.compile(r"^(\d+) passed, (\d+) failed$")
FIGURE_RE = re.compile(r"^FIGURE (\S+) (\d+)$")

# budgets at two elements; they scale inversely with the element count
INTERVAL_BUDGET = {1: 340, 2: 170, 3: 114}
STEP_ISSUES_BUDGET = 20
SCALAR_MULT_BUDGET_AT_TWO = 1500000
KEY_EXCHANGE_BUDGET_AT_TWO = 5000000

# multiplications per program from the listing, pm_start_step 0
POINT_CHECK_ISSUES = 6
KEYGEN_ISSUES = 6947
ECDH_ISSUES = 6934
SIGN_ISSUES = 7425


def main():
    log_path = Path(sys.argv[1])
    expected_cases = int(sys.argv[2])
    elements = int(sys.argv[3])
    cases = {}
    total = None
    figures = {}
    for line in log_path.read_text().splitlines():
        line = line.strip()
        match = CASE_RE.match(line)
        if match:
            cases[match.group(1)] = {
                "program": int(match.group(2)),
                "step": int(match.group(3)),
                "cycles": int(match.group(4)),
                "issues": int(match.group(5)),
                "pass": match.group(6) == "pass",
            }
            continue
        match = TOTAL_RE.match(line)
        if match:
            total = (int(match.group(1)), int(match.group(2)))
            continue
        match = FIGURE_RE.match(line)
        if match:
            figures[match.group(1)] = int(match.group(2))

    problems = []
    if total is None:
        problems.append("no closing count in the log")
    if len(cases) != expected_cases:
        problems.append("%d cases in the log, %d in the vectors" % (len(cases), expected_cases))
    failed = [name for name, case in cases.items() if not case["pass"]]
    if failed:
        problems.append("failed: " + " ".join(failed))
    for name, issues in (("kg_rand", KEYGEN_ISSUES), ("dh_rand", ECDH_ISSUES),
                         ("sg_rand", SIGN_ISSUES), ("pc_g", POINT_CHECK_ISSUES)):
        if name in cases and cases[name]["issues"] != issues:
            problems.append("%s issued %d multiplications, the listing has %d" % (name, cases[name]["issues"], issues))
    needed = ("mmp_rand", "mmn_rand", "step_b0", "step_g2", "kg_rand", "dh_rand", "sg_rand", "pc_g")
    missing = [name for name in needed if name not in cases]
    if missing or "modmul_interval_min" not in figures:
        problems.append("figures cannot be computed, missing " + " ".join(missing))
    else:
        step = cases["step_g2"]["cycles"] - cases["step_b0"]["cycles"]
        exchange = sum(cases[name]["cycles"] for name in ("pc_g", "kg_rand", "dh_rand", "sg_rand"))
        interval_budget = INTERVAL_BUDGET[elements]
        scale = 2.0 / elements
        budgets = (("modmul_cycles", figures["modmul_interval_min"], interval_budget),
                   ("ladder_step_cycles", step, STEP_ISSUES_BUDGET * interval_budget),
                   ("keygen_cycles", cases["kg_rand"]["cycles"], SCALAR_MULT_BUDGET_AT_TWO * scale),
                   ("ecdh_cycles", cases["dh_rand"]["cycles"], SCALAR_MULT_BUDGET_AT_TWO * scale),
                   ("sign_cycles", cases["sg_rand"]["cycles"], SCALAR_MULT_BUDGET_AT_TWO * scale))
        if elements == 2:
            budgets += (("key_exchange_pmul_cycles", exchange, KEY_EXCHANGE_BUDGET_AT_TWO),)
        for name, value, budget in budgets:
            if value > budget:
                problems.append("%s %d over its budget of %d at %d elements" % (name, value, budget, elements))
        if figures.get("mul_elements") != elements:
            problems.append("the log is for %s elements, not %d" % (figures.get("mul_elements"), elements))
        print("FIGURE mul_elements %d" % elements)
        print("FIGURE modmul_cycles %d" % figures["modmul_interval_min"])
        print("FIGURE modmul_interval_max %d" % figures["modmul_interval_max"])
        print("FIGURE modmul_program_p %d" % cases["mmp_rand"]["cycles"])
        print("FIGURE modmul_program_n %d" % cases["mmn_rand"]["cycles"])
        print("FIGURE ladder_step_cycles %d" % step)
        print("FIGURE keygen_cycles %d" % cases["kg_rand"]["cycles"])
        print("FIGURE ecdh_cycles %d" % cases["dh_rand"]["cycles"])
        print("FIGURE sign_cycles %d" % cases["sg_rand"]["cycles"])
        print("FIGURE point_check_cycles %d" % cases["pc_g"]["cycles"])
        print("FIGURE key_exchange_pmul_cycles %d" % exchange)
        if figures["modmul_interval_min"] != figures["modmul_interval_max"] and figures["modmul_interval_max"] < 1000:
            print("note: the issue interval varies between %d and %d where an addition holds the multiplier"
                  % (figures["modmul_interval_min"], figures["modmul_interval_max"]))
    if problems:
        for problem in problems:
            print("MISS " + problem)
        return 1
    print("%d passed, 0 failed" % len(cases))
    return 0


if __name__ == "__main__":
    sys.exit(main())
