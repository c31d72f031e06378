import json
import os
import re
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

LEVELS = ("rx_port", "bremen_rx")
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
SIGNOFF_CORNERS = {"slow": "SS", "typical": "TT", "fast": "FF"}
TOLERANCE_PS = 0.5
# In shift the scan enable holds every clock gate open. The kit's clock-gate
# views give their clock-to-output arcs a when condition on the enables, so
# OpenSTA passes no clock through them there, while sign-off times those
# registers. Shift slack on the kit's views read up to 8.2 ps above sign-off's
# on run 24's build and 12.2 ps on run 25's, and matched it within 0.002 ps on
# views without the condition. The figures are printed, and the verdict rests
# on func alone.
UNCOMPARED_MODES = ("shift",)
UNCOMPARED_REASON = ("the kit's clock-gate views pass no clock with the scan enable held, "
                     "so shift slack reads above sign-off's (up to 12.2 ps on run 25)")
HELPER = "/opt/signoff/sdc.tcl"


class Failed(Exception):
    pass


# SESSIONS
# One session at a time for each corner, each on one thread, so that at most
# three run at once.
def run_sessions(command, jobs, logs):
    def run_corner(corner):
        failed = []
        for level, mode, environment in [job[1:] for job in jobs if job[0] == corner]:
            log = os.path.join(logs, f"{os.path.basename(command[-1])[:-4]}_{level}_{mode}_{corner}.log")
            with open(log, "w") as handle:
                result = subprocess.run(command, stdout=handle,
                                        stderr=subprocess.STDOUT,
                                        env={**os.environ, "LEVEL": level, "MODE": mode, "CORNER": corner,
                                             **environment})
            if result.returncode:
                failed.append(f"{level} {mode} {corner} (status {result.returncode}, {log})")
        return failed

    os.makedirs(logs, exist_ok=True)
    with ThreadPoolExecutor(max_workers=len(CORNERS)) as pool:
        failed = sum(pool.map(run_corner, CORNERS), [])
    if failed:
        raise Failed("sessions failed: " + "; ".join(failed))


# REFERENCES
# [(clock, pin)] of one session's at_mean_arrival calls in their order, with
# the helper's SDC slack.
def read_references(path):
    if not os.path.isfile(path):
        raise Failed(f"no file {path}")
    calls, slack, ended = [], {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if words[:1] == ["call"] and len(words) == 4 and words[1] == str(len(calls) + 1):
                calls.append((words[2], words[3]))
            elif words[:1] == ["slack"] and len(words) == 3 and words[1] in ("setup", "hold"):
                slack[words[1]] = float(words[2])
            elif words == ["end"]:
                ended = True
            else:
                raise Failed(f"{path}:{number}: unread line '{line.strip()}'")
    if not ended or not calls or len(slack) != 2:
        raise Failed(f"{path} is incomplete")
    return calls, slack


# RESOLVED SDC
# The helper's source line goes, the project's sourced files are inlined, the
# clocks are propagated where the helper would propagate them, and each call
# gives way to its words.
CALL = re.compile(r"\[at_mean_arrival\s+(\S+)\]")


def resolve_text(sdc, calls, header):
    with open(sdc) as handle:
        lines = handle.read().splitlines()
    out = header + [""]
    done = 0
    skip_blank = False
    for line in lines:
        if line.strip() == f"source {HELPER}":
            skip_blank = True
            continue
        if skip_blank and not line.strip():
            skip_blank = False
            continue
        skip_blank = False
        words = line.split()
        if words[:1] == ["source"]:
            if len(words) != 2 or not words[1].startswith("constraints/") or not os.path.isfile(words[1]):
                raise Failed(f"{sdc} sources {line.strip()}, which can't be inlined")
            out.append(f"# {words[1]}, inlined")
            with open(words[1]) as included:
                out += included.read().rstrip("\n").splitlines()
            continue
        for clock in CALL.findall(line):
            if done >= len(calls) or calls[done][0] != clock:
                raise Failed(f"{sdc}: at_mean_arrival {clock} does not match the calls that the session made")
            if not done:
                out.append("# The helper propagates every clock at its first call on a built tree.")
                out.append("set_propagated_clock [all_clocks]")
            words = f"[list -clock {clock} -reference_pin [get_pins {{{calls[done][1]}}}]]"
            line = CALL.sub(lambda match: words, line, count=1)
            done += 1
        if "at_mean_arrival" in line or HELPER in line:
            raise Failed(f"{sdc}: '{line.strip()}' is left unresolved")
        out.append(line)
    if done != len(calls):
        raise Failed(f"{sdc} has {done} at_mean_arrival calls, the session made {len(calls)}")
    return "\n".join(out) + "\n"


def session_jobs(folder, logs, kind, variable):
    """One session for each level, mode and corner, each writing a fresh file of its own."""
    work = os.path.join(logs, kind)
    os.makedirs(work, exist_ok=True)
    jobs = []
    for level in LEVELS:
        for mode in MODES:
            for corner in CORNERS:
                path = os.path.join(work, f"{level}_{mode}_{corner}.txt")
                if os.path.exists(path):
                    os.remove(path)
                jobs.append((corner, level, mode, {"HANDOFF_VIEWS": folder, variable: path}))
    return work, jobs


def resolve(folder, logs, run, commit):
    """Writes LEVEL/LEVEL_MODE_CORNER.sdc into the hand-off folder and returns their records."""
    work, jobs = session_jobs(folder, logs, "references", "REFERENCES")
    run_sessions(["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", "scripts/handoff_arrival.tcl"],
                 jobs, logs)

    records = []
    for level in LEVELS:
        for mode in MODES:
            sdc = f"constraints/{level}_{mode}.sdc"
            for corner in CORNERS:
                calls, slack = read_references(os.path.join(work, f"{level}_{mode}_{corner}.txt"))
                header = [
                    f"# Generated by scripts/handoff_sdc.py (make handoff-collect) from {sdc}, run label '{run}',",
                    f"# commit {commit[:7]}, on {level}/{level}.v and {level}/{level}.spef of this folder. Do not edit.",
                    "# Sign-off reads the source with its helper, one corner a session, and each at_mean_arrival",
                    "# call takes the register clock pin nearest the mean clock arrival of that corner. Each",
                    f"# reference pin here is the one that the helper took in a session of the {corner} corner",
                    "# alone. The nearest register moves by corner, so each corner has its own file.",
                ]
                target = f"{level}/{level}_{mode}_{corner}.sdc"
                with open(os.path.join(folder, target), "w") as handle:
                    handle.write(resolve_text(sdc, calls, header))
                print(f"handoff: {target}: " + ", ".join(f"{clock} {pin}" for clock, pin in calls))
                records.append({"file": target, "level": level, "view": "resolved constraints", "corner": corner,
                                "mode": mode, "source": sdc, "generator": "scripts/handoff_sdc.py",
                                "reference_pins": [{"clock": clock, "pin": pin} for clock, pin in calls],
                                "helper_slack_ns": slack, "estimate": ""})
    return records


# CHECK
# Each resolved SDC on the hand-off folder's own views against sign-off's
# worst setup and hold slack of its level, mode and corner.
def read_slacks(path):
    if not os.path.isfile(path):
        raise Failed(f"no file {path}")
    found, ended = {}, False
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if len(words) == 2 and words[0] in ("setup", "hold"):
                found[words[0]] = float(words[1])
            elif words == ["end"]:
                ended = True
            else:
                raise Failed(f"{path}:{number}: unread line '{line.strip()}'")
    if not ended or set(found) != {"setup", "hold"}:
        raise Failed(f"{path} is incomplete")
    return found


def signoff_figures(signoff, level):
    path = os.path.join(signoff, level, "report.json")
    if not os.path.isfile(path):
        raise Failed(f"no file {path}")
    with open(path) as handle:
        return json.load(handle).get("figures", {})


def helper_slacks(folder):
    path = os.path.join(folder, "manifest.json")
    if not os.path.isfile(path):
        raise Failed(f"no file {path}")
    with open(path) as handle:
        files = json.load(handle).get("files", [])
    return {(view["level"], view["mode"], view["corner"]): view.get("helper_slack_ns", {})
            for view in files if view.get("view") == "resolved constraints"}


# The verdict compares with sign-off alone. The helper's slack on the same
# views, from the manifest, tells a fault of the resolution from a difference
# in the views.
def check(folder, logs, signoff, table):
    work, jobs = session_jobs(folder, logs, "slacks", "SLACKS")
    problems = []
    try:
        run_sessions(["sta", "-no_splash", "-exit", "scripts/handoff_timing.tcl"], jobs, logs)
    except Failed as error:
        problems.append(str(error))
    try:
        helper = helper_slacks(folder)
    except (Failed, ValueError, KeyError) as error:
        problems.append(str(error))
        helper = {}

    rows = [f"Resolved SDCs of {os.path.abspath(folder)} against sign-off's worst slack ({os.path.abspath(signoff)})",
            "in ns, differences in ps; the helper column is the source SDC read with the helper on the same views",
            f"{'level':<10} {'mode':<6} {'corner':<8} {'check':<6} {'resolved':>10} {'helper':>10} {'sign-off':>10}"
            f" {'to sign-off':>12} {'to helper':>10}  verdict"]

    def number(value, form):
        return "none" if value is None else format(value, form)

    for level in LEVELS:
        try:
            figures = signoff_figures(signoff, level)
        except (Failed, ValueError) as error:
            problems.append(str(error))
            figures = {}
        for mode in MODES:
            for corner in CORNERS:
                try:
                    slacks = read_slacks(os.path.join(work, f"{level}_{mode}_{corner}.txt"))
                except Failed as error:
                    problems.append(str(error))
                    slacks = {}
                for side in ("setup", "hold"):
                    key = f"{side}_slack_{mode}_{SIGNOFF_CORNERS[corner]}_ns"
                    own = slacks.get(side)
                    reference = figures.get(key)
                    same_views = helper.get((level, mode, corner), {}).get(side)
                    if not isinstance(reference, (int, float)):
                        problems.append(f"{level}/report.json gives no {key}")
                        reference = None
                    to_signoff = None if own is None or reference is None else (own - reference) * 1000
                    to_helper = None if own is None or same_views is None else (own - same_views) * 1000
                    if mode in UNCOMPARED_MODES and own is not None and reference is not None:
                        verdict = "NOT COMPARED"
                    else:
                        verdict = "PASS" if to_signoff is not None and abs(to_signoff) <= TOLERANCE_PS else "FAIL"
                    if verdict == "FAIL" and to_signoff is not None:
                        problems.append(f"{level} {mode} {corner} {side}: {to_signoff:+.3f} ps from sign-off")
                    rows.append(f"{level:<10} {mode:<6} {corner:<8} {side:<6} {number(own, '.6f'):>10}"
                                f" {number(same_views, '.6f'):>10} {number(reference, '.6f'):>10}"
                                f" {number(to_signoff, '+.3f'):>12} {number(to_helper, '+.3f'):>10}  {verdict}")
    rows.append(f"{', '.join(UNCOMPARED_MODES)} not compared: {UNCOMPARED_REASON}")
    rows.append(f"limit {TOLERANCE_PS} ps either way to sign-off: "
                + ("PASS" if not problems else f"FAIL, {len(problems)} problems"))
    os.makedirs(os.path.dirname(os.path.abspath(table)), exist_ok=True)
    with open(table, "w") as handle:
        handle.write("\n".join(rows + [f"  {problem}" for problem in problems]) + "\n")
    print("\n".join(rows))
    for problem in problems:
        print(f"check-handoff-sdc: {problem}")
    return not problems


def main():
    if len(sys.argv) != 2 or sys.argv[1] != "check":
        print("usage: handoff_sdc.py check (HANDOFF_VIEWS, HANDOFF_LOGS, SIGNOFF_DIR and SDC_TABLE from the Makefile)")
        sys.exit(2)
    folder = os.environ.get("HANDOFF_VIEWS", "build/handoff")
    logs = os.environ.get("HANDOFF_LOGS", "build/reports/handoff_sdc")
    signoff = os.environ.get("SIGNOFF_DIR", "build/signoff")
    table = os.environ.get("SDC_TABLE", "build/reports/handoff_sdc.txt")
    if not os.path.isdir(folder):
        print(f"check-handoff-sdc: no folder {folder}")
        sys.exit(1)
    sys.exit(0 if check(folder, logs, signoff, table) else 1)


if __name__ == "__main__":
    main()
