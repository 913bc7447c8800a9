#!/usr/bin/env python3
"""ECO round loop and stage report on made-up round results, no database."""

import json
import os
import shutil
import subprocess
import sys

SESSIONS = ["func_slow", "func_fast", "shift_slow", "shift_fast"]
MARGIN = 5.0


def checks_file(session, misses=(), endpoints=()):
    mode, corner = session.split("_")
    checks = ["setup", "hold"] if corner == "slow" else ["hold"]
    lines = [f"mode {mode}", f"corner {corner}"]
    for check in checks:
        own = [miss for miss in misses if miss[0] == check]
        slack = min([miss[1] for miss in own] + [20.0])
        lines.append(f"worst {check} {slack:.2f}")
        lines += [f"miss {check} {slack:.2f} {name}" for _, slack, name in own]
    lines += ["electrical slew 0", "electrical capacitance 0"]
    lines += [f"endpoint {check} {slack:.2f} {name}" for check, slack, name in endpoints]
    return "\n".join(lines) + "\n"


def repair_file(session, buffers, nets):
    lines = [f"session {session}", "endpoints 0", f"buffers {buffers}", "resized 0", "moved 0",
             f"nets {nets}", "hold 0.00 0.00"]
    return "\n".join(lines) + "\n"


def route_file(nets):
    return (f"nets_rerouted {nets}\nnets_released 0\nnets_disturbed 0\nviolations 0\n"
            "antenna_rounds 0\ndone\n")


def write(path, text):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as channel:
        channel.write(text)


def stage_case(case, reports, stage):
    """Each round's checks after the route time the endpoints of every round
    so far, as flow/eco_check.tcl does."""
    misses = {session: case["before"].get(session, []) for session in SESSIONS}
    for session in SESSIONS:
        write(f"{reports}/5_eco_before_{session}.txt", checks_file(session, misses[session]))
    for name, text in case.get("extra", {}).items():
        write(f"{reports}/{name}", text)
    listed = {session: list(misses[session]) for session in SESSIONS}
    for number, round_ in enumerate(case["rounds"], 1):
        for session in SESSIONS:
            after = round_["after"].get(session, [])
            final = round_.get("slack", {})
            endpoints = [(check, final.get(name, MARGIN + 10), name)
                         for check, _, name in listed[session]
                         if name not in round_.get("untimed", [])]
            write(f"{stage}/round{number}/5_eco_after_{session}.txt",
                  checks_file(session, after, endpoints))
            write(f"{stage}/round{number}/5_eco_repair_{session}.txt",
                  repair_file(session, round_.get("buffers", 1), round_.get("nets", 2)))
            listed[session] += [miss for miss in after if miss not in listed[session]]
        write(f"{stage}/round{number}/5_eco_route.txt", route_file(round_.get("nets", 2)))


def stand_in(stage, reports, results, arguments):
    """Takes the place of 'make eco-repair eco-route eco-after' for one round."""
    round_ = [argument.split("=")[1] for argument in arguments if argument.startswith("ECO_ROUND=")][0]
    source = f"{stage}/round{round_}"
    if not os.path.isdir(source):
        sys.exit(f"round {round_} was not expected in this case")
    for name in os.listdir(source):
        shutil.copy(f"{source}/{name}", reports)
    write(f"{results}/5_6_eco_route.odb", "")


def stale_round(reports, number):
    folder = f"{reports}/eco_round{number}"
    for session in SESSIONS:
        write(f"{folder}/5_eco_before_{session}.txt", checks_file(session))
        write(f"{folder}/5_eco_after_{session}.txt", checks_file(session))
        write(f"{folder}/5_eco_repair_{session}.txt", repair_file(session, 7, 9))
    write(f"{folder}/5_eco_route.txt", route_file(9))


def read(path):
    with open(path) as channel:
        return channel.read()


CASES = "tests/cases/eco_rounds.json"


# A case passes when the make run passes or fails as stated, the stage's
# report holds the given lines (spacing aside) and its log the given errors,
# and the named files are gone or kept.
def run_case(name, case):
    variant = f"eco_case_{name}"
    reports = f"build/flow/reports/asap7/fhtx/{variant}"
    results = f"build/flow/results/asap7/fhtx/{variant}"
    logs = f"build/flow/logs/asap7/fhtx/{variant}"
    stage = f"build/eco_cases/{name}"
    for folder in (reports, results, logs, stage):
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
    for number in range(1, case.get("stale", 0) + 1):
        stale_round(reports, number)
    stage_case(case, reports, stage)
    stand_in_command = f"{sys.executable} {os.path.abspath(__file__)} stand-in {stage} {reports} {results}"
    command = ["make", "--no-print-directory", "eco-rounds", "eco-report", f"FLOW_VARIANT={variant}",
               f"ECO_MAKE={stand_in_command}", f"ECO_ROUNDS={case.get('limit', len(case['rounds']))}",
               "ECO_HOLD_MARGIN=5", "ECO_SETUP_MARGIN=5"]
    run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    write(f"{stage}/make.log", run.stdout)

    # Round folders changed after the rounds, for the report alone
    if "stale_later" in case or "drop_later" in case:
        if "stale_later" in case:
            stale_round(reports, case["stale_later"])
        if "drop_later" in case:
            shutil.rmtree(f"{reports}/eco_round{case['drop_later']}")
        command = [word for word in command if word != "eco-rounds"]
        run = subprocess.run(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        write(f"{stage}/make_report.log", run.stdout)

    faults = []
    if (run.returncode == 0) != case["passes"]:
        faults.append(f"make {'failed' if run.returncode else 'passed'}")
    report_path = f"{reports}/5_eco.rpt"
    report = read(report_path) if os.path.exists(report_path) else ""
    report_lines = [line.split() for line in report.splitlines()]
    for line in case.get("report", []):
        if line.split() not in report_lines:
            faults.append(f"report lacks '{line}'")
    log_path = f"{logs}/5_7_eco_report.log"
    log = read(log_path) if os.path.exists(log_path) else ""
    for line in case.get("log", []):
        if line not in log:
            faults.append(f"report log lacks '{line}'")
    for folder in case.get("gone", []):
        if os.path.exists(f"{reports}/{folder}"):
            faults.append(f"{folder} is left")
    for file in case.get("kept", []):
        if not os.path.exists(f"{reports}/{file}"):
            faults.append(f"{file} was removed")
    print(f"{'PASS' if not faults else 'FAIL'} {name}" + "".join(f"\n  {fault}" for fault in faults))
    return not faults


def main():
    if len(sys.argv) > 1 and sys.argv[1] == "stand-in":
        stand_in(*sys.argv[2:5], sys.argv[5:])
        return 0
    with open(CASES) as channel:
        cases = json.load(channel)
    names = sys.argv[1:] or list(cases)
    passed = [run_case(name, cases[name]) for name in names]
    print(f"ECO CASES {'PASS' if all(passed) else 'FAIL'} ({sum(passed)} of {len(passed)})")
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
