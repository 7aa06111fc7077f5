#!/usr/bin/env python3
# Hand-off constraints check

import argparse
import concurrent.futures
import glob
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys

SESSION_SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_handoff_sdc.tcl")
KIT_CORNERS = {"slow": "SS", "fast": "FF", "typical": "TT"}
KIT_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
KIT_FLAVORS = ("R", "L", "SL")
MACROS = ("fakeregfile_64x64", "fakeram7_256x32")
PHYSICAL_ONLY = re.compile(r"(TAPCELL|FILLER|DECAP)\w*_ASAP7_75t_(R|L|SL)")
# The kit's clock gates give their falling clock arc a condition that disables the default arc
# when the gate is held open, as scan_en holds it in shift mode, and the registers behind
# them are then untimed. Sign-off reads a copy without that condition, and so does this check.
CLOCK_GATE_FAULT = re.compile(r'(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";')
TIME_LIMIT_S = 1800


def say(message):
    print(f"check_handoff_sdc: {message}", flush=True)


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def timer_view(path, folder):
    """The kit's view, or a copy in folder with the clock gates' arc mended."""
    if not path.endswith(".lib"):
        return path
    with open(path, errors="replace") as stream:
        text, count = CLOCK_GATE_FAULT.subn(r"\1", stream.read())
    if not count:
        return path
    copy = os.path.join(folder, os.path.basename(path))
    if not os.path.isfile(copy):
        os.makedirs(folder, exist_ok=True)
        with open(copy + ".tmp", "w") as stream:
            stream.write(text)
        os.replace(copy + ".tmp", copy)
        say(f"{os.path.basename(path)}: condition taken off {count} clock gate arcs in a copy in {folder}")
    return copy


def kit_liberty(platform, corner, folder):
    """Cell and memory views of one corner. Where the kit has two dates of a view, the older
    is taken, as the flow does."""
    kit = os.path.join(platform, "lib", "NLDM")
    files = []
    for flavor in KIT_FLAVORS:
        for group in KIT_GROUPS:
            found = sorted(glob.glob(os.path.join(kit, f"asap7sc7p5t_{group}_{flavor}VT_{KIT_CORNERS[corner]}_nldm_*.lib*")))
            if not found:
                raise FileNotFoundError(f"no {group} {flavor}VT view at {corner} in {kit}")
            files.append(timer_view(found[0], folder))
    files += [os.path.join(kit, f"{macro}.lib") for macro in MACROS]
    return files


class Session:
    def __init__(self, arguments, level, mode, corner, sdc=None):
        self.level = level
        self.mode = mode
        self.corner = corner
        self.name = f"{level}.{mode}.{corner}"
        folder = os.path.join(arguments.folder, level)
        self.sdc = sdc or os.path.join(folder, f"{level}.{mode}.sdc")
        self.netlist = os.path.join(folder, f"{level}.v")
        self.spef = os.path.join(folder, f"{level}_{KIT_CORNERS[corner]}.spef")
        self.mended_folder = os.path.abspath(os.path.join(arguments.out, "liberty"))
        self.liberty = kit_liberty(arguments.platform, corner, self.mended_folder)
        self.kit_folder = os.path.join(os.path.abspath(arguments.platform), "lib", "NLDM")
        if level == arguments.top:
            self.liberty += [os.path.join(arguments.folder, block, f"{block}_{corner}.lib")
                             for block in arguments.level if block != level]
        self.log = os.path.join(arguments.out, f"{self.name}.log")
        self.sta = arguments.sta
        self.problems = []
        self.summary = None

    def run(self):
        missing = [path for path in [self.sdc, self.netlist, self.spef] + self.liberty if not os.path.isfile(path)]
        if missing:
            self.problems += [f"missing {path}" for path in missing]
            return self
        environment = dict(os.environ, LEVEL=self.level, SESSION=self.name, NETLIST=self.netlist,
                           SPEF=self.spef, SDC=self.sdc, LIBERTY=" ".join(self.liberty),
                           WORK=os.path.splitext(self.log)[0])
        try:
            with open(self.log, "w") as log:
                result = subprocess.run([self.sta, "-no_splash", "-exit", SESSION_SCRIPT], stdout=log,
                                        stderr=subprocess.STDOUT, env=environment, timeout=TIME_LIMIT_S)
        except subprocess.TimeoutExpired:
            self.problems.append(f"the session ran over {TIME_LIMIT_S} s, see {self.log}")
            return self
        except OSError as error:
            self.problems.append(f"the timing analyzer did not start: {error}")
            return self
        if result.returncode != 0:
            self.problems.append(f"the session ended with status {result.returncode}, see {self.log}")
        self.read_log()
        return self

    def read_log(self):
        """Every line must be the session's own or a warning whose cause is known."""
        own = f"check_handoff_sdc: {self.name}: "
        finished = False
        with open(self.log, errors="replace") as log:
            for line in log:
                line = line.rstrip("\n")
                if line.startswith(own):
                    text = line[len(own):]
                    if text.startswith("problem: "):
                        self.problems.append(text[len("problem: "):])
                    elif text == "done":
                        finished = True
                    elif "problems" in text:
                        self.summary = text
                    continue
                if not line.strip() or self.known(line):
                    continue
                self.problems.append(f"unexpected line in {self.log}: {line}")
        if not finished:
            self.problems.append(f"the session did not finish, see {self.log}")

    def known(self, line):
        # The kit's own cell views carry timing groups on output pins, which the analyzer skips
        match = re.fullmatch(r"Warning 1212: (\S+) line \d+, timing group from output port\.", line)
        if match and os.path.dirname(os.path.abspath(match.group(1))) in (self.kit_folder, self.mended_folder):
            return True
        # Tap, fill and decap cells have a layout and no timing view
        match = re.fullmatch(r"Warning 198: (\S+) line \d+, module (\S+) not found\. Creating black box for .*", line)
        if match and os.path.abspath(match.group(1)) == os.path.abspath(self.netlist) \
                and PHYSICAL_ONLY.fullmatch(match.group(2)):
            return True
        return False


def drop_input_delay(source, target):
    """Copy of source without its first input delay at max; returns the port it constrained."""
    with open(source) as stream:
        lines = stream.readlines()
    for number, line in enumerate(lines):
        if line.startswith("set_input_delay ") and " -max " in line:
            port = re.search(r"\[get_ports \{?([^}\]]+)\}?\]\s*$", line)
            if port:
                del lines[number]
                with open(target, "w") as stream:
                    stream.writelines(lines)
                return port.group(1), number + 1
    raise ValueError(f"{source} holds no set_input_delay at max")


def run_sessions(sessions, jobs):
    with concurrent.futures.ThreadPoolExecutor(max_workers=jobs) as pool:
        futures = {pool.submit(session.run): session for session in sessions}
        for future in concurrent.futures.as_completed(futures):
            session = future.result()
            verdict = "PASS" if not session.problems else f"FAIL, {len(session.problems)} problems"
            say(f"{session.name}: {verdict}" + (f" ({session.summary})" if session.summary else ""))
            for problem in session.problems[:20]:
                say(f"  {problem}")
            if len(session.problems) > 20:
                say(f"  and {len(session.problems) - 20} more, see {session.log}")


def check(arguments):
    if os.path.exists(arguments.report):
        os.remove(arguments.report)
    sessions = [Session(arguments, level, mode, corner)
                for level in arguments.level for mode in arguments.mode for corner in arguments.corner]
    say(f"reading {len(sessions)} constraint files alone in {arguments.sta}, {arguments.jobs} at a time, "
        f"logs in {arguments.out}")
    run_sessions(sessions, arguments.jobs)

    files = {}
    for session in sessions:
        name = os.path.relpath(session.sdc, arguments.folder)
        entry = files.setdefault(name, {"sha256": sha256(session.sdc) if os.path.isfile(session.sdc) else None,
                                        "sessions": {}, "problems": []})
        entry["sessions"][session.corner] = session.summary or "no summary"
        entry["problems"] += [f"{session.corner}: {problem}" for problem in session.problems]
    failed = sorted(name for name, entry in files.items() if entry["problems"])
    report = {
        "generated_by": "scripts/check_handoff_sdc.py",
        "status": "FAIL" if failed else "PASS",
        "analyzer": arguments.sta,
        "corners": arguments.corner,
        "files": files,
    }
    with open(arguments.report, "w") as stream:
        json.dump(report, stream, indent=2)
        stream.write("\n")
    if failed:
        say(f"FAIL: {', '.join(failed)}; report {arguments.report}")
        return 1
    say(f"PASS: {len(files)} files, each read alone at {len(arguments.corner)} corners; report {arguments.report}")
    return 0


def negative(arguments):
    level, mode, corner = arguments.level[0], arguments.mode[0], arguments.corner[0]
    source = os.path.join(arguments.folder, level, f"{level}.{mode}.sdc")
    target = os.path.join(arguments.out, f"{level}.{mode}.one_delay_less.sdc")
    port, number = drop_input_delay(source, target)
    say(f"negative test: {target} is {source} without line {number}, the input delay at max of {port}")
    session = Session(arguments, level, mode, corner, sdc=target)
    session.name = f"{level}.{mode}.{corner}.one_delay_less"
    session.log = os.path.join(arguments.out, f"{session.name}.log")
    run_sessions([session], 1)
    named = [problem for problem in session.problems if f"input {port} " in problem]
    others = [problem for problem in session.problems if problem not in named]
    if named and not others:
        say(f"negative test: PASS, the check failed on the copy and named {port} alone")
        return 0
    say(f"negative test: FAIL, the check {'named ' + port if named else 'did not name ' + port}"
        + (f" and also found: {'; '.join(others)}" if others else ""))
    return 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, help="a revision's hand-off folder")
    parser.add_argument("--level", action="append", required=True, help="level whose constraints are read")
    parser.add_argument("--top", help="level that holds the others, whose views its sessions read")
    parser.add_argument("--mode", action="append", help="default: func and shift")
    parser.add_argument("--corner", action="append", help="default: slow, typical and fast")
    parser.add_argument("--platform", required=True, help="the kit's platform folder")
    parser.add_argument("--sta", default="sta", help="timing analyzer")
    parser.add_argument("--jobs", type=int, default=2)
    parser.add_argument("--out", required=True, help="folder for the sessions' logs")
    parser.add_argument("--report", help="JSON report; default OUT/report.json")
    parser.add_argument("--negative", action="store_true",
                        help="read a copy of the first level's first mode without one input delay, and "
                             "pass only if the check fails on it")
    arguments = parser.parse_args()
    arguments.mode = arguments.mode or ["func", "shift"]
    arguments.corner = arguments.corner or ["slow", "typical", "fast"]
    arguments.report = arguments.report or os.path.join(arguments.out, "report.json")
    unknown = [corner for corner in arguments.corner if corner not in KIT_CORNERS]
    if unknown:
        sys.exit(f"check_handoff_sdc.py: unknown corners {', '.join(unknown)}")
    if shutil.which(arguments.sta) is None:
        say(f"FAIL: no timing analyzer {arguments.sta}")
        return 1
    os.makedirs(arguments.out, exist_ok=True)
    return negative(arguments) if arguments.negative else check(arguments)


if __name__ == "__main__":
    sys.exit(main())
