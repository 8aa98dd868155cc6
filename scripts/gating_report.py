#!/usr/bin/env python3
import argparse
import os
import re
import sys

COUNT_LINE = re.compile(r"^GATING ([\w.\[\]]+) in (\S+): (\d+) closed cycles, (\d+) failed$")
FAIL_LINE = re.compile(r"^GATING FAIL at [\d.]+ ns: ([\w.\[\]]+) in (\S+) "
                       r"(?:loads \S+ over \S+|is accessed) with its gate closed$")
GATE_LINE = re.compile(r"^GATING GATE in (\S+)$")
VERDICT_LINE = re.compile(r"^BENCH (PASS|FAIL: \d+ errors)$")

# Instance that each clock gate holds for the gate list, and the gates of register groups, named
# u_GROUP_gate below the unit's own instance u_UNIT.
GATE_REPORTER = "u_gate_name"
GROUP_GATE = re.compile(r"^u_(\w+)_gate$")


# Lists from the make file, one "NAME: reason" a line. An entry without a reason fails.
def read_reasons(path, what, errors):
    entries = {}
    if path is None:
        return entries
    if not os.path.exists(path):
        errors.append(f"no list of {what} at {path}")
        return entries
    for line in open(path).read().splitlines():
        if not line.strip():
            continue
        match = re.match(r"^\s*(\S+):\s+(\S.*)$", line)
        if not match:
            errors.append(f"{what}: no reason given in '{line.strip()}'")
            continue
        entries[match.group(1)] = match.group(2)
    return entries


# One run: the bench verdict, for every check instance its name, closed cycles and failures, keyed by
# the instance path below the bench's top, and the path of every clock gate.
def read_run(folder, run, prefix, errors):
    log_path = os.path.join(folder, f"{run}.log")
    status_path = os.path.join(folder, f"{run}.status")
    if not os.path.exists(log_path) or not os.path.exists(status_path):
        errors.append(f"{run}: no log or exit status in {folder}")
        return None

    status = open(status_path).read().strip()
    if status != "0":
        errors.append(f"{run}: the simulator ended with exit status {status or 'none'}")

    def instance(path, line):
        if not path.startswith(prefix):
            errors.append(f"{run}: check outside {prefix}: {line}")
            return path
        return path[len(prefix):]

    verdicts = []
    checks = {}
    fail_lines = []
    gates = set()
    for line in open(log_path, errors="replace").read().splitlines():
        if VERDICT_LINE.match(line):
            verdicts.append(line)
            continue
        if not line.startswith("GATING"):
            continue
        match = GATE_LINE.match(line)
        if match:
            path = instance(match.group(1), line)
            if not path.endswith("." + GATE_REPORTER):
                errors.append(f"{run}: gate line without {GATE_REPORTER}: {line}")
            else:
                gates.add(path[:-len(GATE_REPORTER) - 1])
            continue
        match = FAIL_LINE.match(line)
        if match:
            fail_lines.append((instance(match.group(2), line), line))
            continue
        match = COUNT_LINE.match(line)
        if match:
            path = instance(match.group(2), line)
            if path in checks:
                errors.append(f"{run}: {path} reported twice")
            else:
                checks[path] = (match.group(1), int(match.group(3)), int(match.group(4)))
            continue
        errors.append(f"{run}: unparsed line: {line}")

    if len(verdicts) != 1:
        errors.append(f"{run}: {len(verdicts)} bench verdicts, expected one")
    if not checks:
        errors.append(f"{run}: no gating check reported")
    for path, line in fail_lines:
        if path not in checks:
            errors.append(f"{run}: failure of a check that reported no count: {line}")
    return verdicts[-1] if verdicts else "no verdict", checks, fail_lines, gates


# A group's name without the index of its entry: reg_fmt.queue[3] is reg_fmt.queue.
def group_name(name):
    return re.sub(r"\[[^\]]*\]$", "", name)


# The register group of a gate path, as (unit instance path, UNIT.GROUP), or None for the macro gates.
# A gate in the design's top module belongs to the unit "top".
def gate_group(path):
    parts = path.split(".")
    match = GROUP_GATE.match(parts[-1])
    if not match:
        return None
    for index in range(len(parts) - 2, -1, -1):
        if parts[index].startswith("u_"):
            return ".".join(parts[:index + 1]), f"{parts[index][2:]}.{match.group(1)}"
    return "", f"top.{match.group(1)}"


# The unit instance path of a check named UNIT.GROUP, from the last u_UNIT above it, or None.
def check_unit(path, name):
    unit = "u_" + group_name(name).split(".")[0]
    if unit == "u_top":
        return ""
    parts = path.split(".")
    for index in range(len(parts) - 2, -1, -1):
        if parts[index] == unit:
            return ".".join(parts[:index + 1])
    return None


# Every register group gate must have a hold check in its unit or an exemption, every exemption must
# name a group that has a gate, and no exempt group may still be checked.
def report_groups(results, gates, exempt, errors):
    groups = {}
    for path in sorted(gates):
        group = gate_group(path)
        if group is not None:
            groups[path] = group

    checked = set()
    checked_names = set()
    for checks in results.values():
        for path, (name, _, _) in checks.items():
            unit = check_unit(path, name)
            if unit is not None:
                checked.add((unit, group_name(name)))
                checked_names.add(group_name(name))

    exempt_names = {group_name(name) for name in exempt}
    gate_names = {name for _, name in groups.values()}
    for name in sorted(exempt):
        if group_name(name) not in gate_names:
            errors.append(f"{name}: exempted, but no register group of that name has a clock gate")
    for name in sorted(exempt_names & checked_names):
        errors.append(f"{name}: exempted, but checked")

    counts = {"checked": 0, "exempt": 0}
    for path, (unit, name) in groups.items():
        if (unit, name) in checked:
            counts["checked"] += 1
        elif name in exempt_names:
            counts["exempt"] += 1
        else:
            errors.append(f"{path}: the gate of {name} has neither a hold check nor an exemption")
    print(f"{len(groups)} register group gates: {counts['checked']} with a hold check, {counts['exempt']} exempt")


# EVERY BENCH RUN
def report_runs(args, idle, exempt, errors):
    results = {}
    gates_by_run = {}
    for run in args.runs:
        result = read_run(args.dir, run, args.prefix, errors)
        if result is None:
            continue
        bench, checks, fail_lines, run_gates = result
        results[run] = checks
        gates_by_run[run] = run_gates
        if not run_gates:
            errors.append(f"{run}: no clock gate listed")
        for _, line in fail_lines:
            print(f"{run}: {line}")
        if bench != "BENCH PASS":
            errors.append(f"{run}: {bench}")
        closed = sum(count for _, count, _ in checks.values())
        failures = sum(failed for _, _, failed in checks.values())
        print(f"{run}: {bench}, {len(checks)} checks, {closed} closed cycles, {failures} failed")

    names = {}
    closed = {}
    for run, checks in results.items():
        for path, (name, count, failed) in checks.items():
            if names.setdefault(path, name) != name:
                errors.append(f"{run}: {path} is {name} here and {names[path]} in another run")
            closed[path] = closed.get(path, 0) + count
            if failed > 0:
                errors.append(f"{run}: {name} in {path} failed {failed} times")
    for run, checks in results.items():
        for path in sorted(set(names) - set(checks)):
            errors.append(f"{run}: no line for {names[path]} in {path}")

    for path in sorted(names):
        if closed[path] == 0 and path not in idle:
            errors.append(f"{names[path]} in {path}: gate never closed in any run")
        if closed[path] > 0 and path in idle:
            errors.append(f"{names[path]} in {path}: listed as idle, but its gate closed {closed[path]} times")
    for path in sorted(set(idle) - set(names)):
        errors.append(f"{path}: listed as idle, but no such check")
    gates = set().union(*gates_by_run.values()) if gates_by_run else set()
    for run, run_gates in gates_by_run.items():
        for path in sorted(gates - run_gates):
            errors.append(f"{run}: gate {path} not listed")
    report_groups(results, gates, exempt, errors)

    print(f"{'check':<24} {'instances':>9} {'closed cycles':>14} {'failed':>7}")
    for name in sorted(set(names.values())):
        paths = [path for path in names if names[path] == name]
        failures = sum(results[run][path][2] for run in results for path in paths if path in results[run])
        print(f"{name:<24} {len(paths):>9} {sum(closed[path] for path in paths):>14} {failures:>7}")
    return f"{len(names)} gating checks held in {len(args.runs)} runs"


# PATCHED COPIES
# Each copy names its bench run, the bench verdict and the checks that must fail there, each by its
# name (every instance) or by its path (that instance). Every other instance must pass.
def report_patched(args, errors):
    for entry in args.patched:
        fields = entry.split(":")
        if len(fields) != 4 or fields[2] not in ("pass", "fail") or not fields[3]:
            sys.exit(f"{entry}: expected PATCH:RUN:pass|fail:CHECK[,CHECK]")
        patch, run, verdict, listed = fields
        expected = set(listed.split(","))

        result = read_run(os.path.join(args.dir, patch), run, args.prefix, errors)
        if result is None:
            continue
        bench, checks, fail_lines, _ = result
        if verdict == "pass" and bench != "BENCH PASS":
            errors.append(f"{patch}: {bench} in {run}, expected BENCH PASS")
        if verdict == "fail" and not bench.startswith("BENCH FAIL"):
            errors.append(f"{patch}: {bench} in {run}, expected a bench failure")

        matched = set()
        failed = []
        for path, (name, count, failures) in sorted(checks.items()):
            listed_here = expected & {name, path}
            matched |= listed_here
            if failures > 0:
                failed.append(f"{name} in {path} {failures} of {count} closed cycles")
            if listed_here and failures == 0:
                errors.append(f"{patch}: {name} in {path} did not fail in {run}")
            if not listed_here and failures > 0:
                errors.append(f"{patch}: {name} in {path} failed {failures} times in {run}, which the patch must not break")
        for item in sorted(expected - matched):
            errors.append(f"{patch}: no check {item} in {run}")
        print(f"{patch} ({run}): {bench}, failed: {'; '.join(failed) or 'none'}")
        for _, line in fail_lines[:3]:
            print(f"  {line}")
    return f"each of {len(args.patched)} patched copies failed exactly its listed checks"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--dir", required=True,
                        help="folder with RUN.log and RUN.status of every run, or with a folder of them for each patched copy")
    runs = parser.add_mutually_exclusive_group(required=True)
    runs.add_argument("--runs", nargs="+")
    runs.add_argument("--patched", nargs="+", metavar="PATCH:RUN:pass|fail:CHECK[,CHECK]")
    parser.add_argument("--prefix", required=True, help="path of the design under the bench, with its final dot")
    parser.add_argument("--idle", help="file of check paths whose gate may stay open in every run, each with its reason")
    parser.add_argument("--exempt", help="file of register groups without a hold check, each with its reason")
    args = parser.parse_args()

    errors = []
    exempt = read_reasons(args.exempt, "exemptions", errors)
    idle = read_reasons(args.idle, "idle gates", errors)
    if args.runs:
        summary = report_runs(args, idle, exempt, errors)
    else:
        summary = report_patched(args, errors)

    if args.exempt:
        print("register groups without a hold check:" + ("" if exempt else " none"))
        for group, reason in exempt.items():
            print(f"  {group}: {reason}")
    if args.runs and idle:
        print("gates that no run closes:")
        for path, reason in idle.items():
            print(f"  {path}: {reason}")

    for error in errors:
        print(f"FAIL {error}")
    if errors:
        sys.exit(1)
    print(summary)


if __name__ == "__main__":
    main()
