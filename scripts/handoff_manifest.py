#!/usr/bin/env python3
# Hand-off manifest
"""Check one revision's hand-off files against the sign-off runs that judged its layouts, and
write the manifest: each file's size and SHA-256, where it came from and how it was checked,
the commit, and each level's sign-off run. A mismatch is written into the manifest as a problem,
and the script then exits 1 and writes no checksum list."""

import argparse
import collections
import hashlib
import json
import os
import re
import subprocess
import sys

GENERATOR = "scripts/handoff_manifest.py"
KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1"}


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as stream:
        for block in iter(lambda: stream.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def pairs(items, option):
    """NAME=VALUE arguments as a dict."""
    found = {}
    for item in items:
        name, sep, value = item.partition("=")
        if not sep:
            sys.exit(f"handoff_manifest.py: {option} {item} is not NAME=VALUE")
        found[name] = value
    return found


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True)
    status = subprocess.run(["git", "status", "--porcelain"], capture_output=True, text=True)
    if head.returncode != 0 or status.returncode != 0:
        sys.exit("handoff_manifest.py: git could not give the commit or the tree's status")
    changed = [line[3:] for line in status.stdout.splitlines()]
    return {"head": head.stdout.strip(), "clean": not changed, "changed": changed}


def netlist_statements(path):
    """Statements of a netlist, with each instance's connections sorted by pin and instances
    without connections (fill and tap cells) left out."""
    with open(path) as stream:
        text = stream.read()
    statements = collections.Counter()
    for statement in text.split(";"):
        words = statement.split()
        if not words or words == ["endmodule"]:
            continue
        if words[0] in KEYWORDS or "(" not in statement:
            statements[" ".join(words)] += 1
            continue
        head, _, body = statement.partition("(")
        connections = re.findall(r"\.(\w+)\s*\(([^()]*)\)", body)
        if not connections:
            continue
        statements[(" ".join(head.split()),
                    tuple(sorted((pin, " ".join(value.split())) for pin, value in connections)))] += 1
    return statements


def spef_design(path):
    with open(path) as stream:
        for number, line in enumerate(stream):
            if line.startswith("*DESIGN"):
                return line.split('"')[1] if '"' in line else line.split()[1]
            if number > 50:
                break
    return None


class Revision:
    def __init__(self, arguments):
        self.arguments = arguments
        self.problems = []
        self.unchecked = []
        self.reports = {}
        self.levels = {}
        self.constraints_check = None

    def problem(self, text, record=None):
        print(f"handoff_manifest.py: {text}")
        self.problems.append(text)
        if record is not None:
            record.setdefault("problems", []).append(text)

    def read_report(self, path, level=None):
        if path in self.reports:
            return self.reports[path]
        try:
            with open(path) as stream:
                report = json.load(stream)
        except (OSError, ValueError) as error:
            report = None
            reason = error.strerror if isinstance(error, OSError) else str(error)
            if level:
                self.problem(f"{level}: no sign-off run has judged this layout ({path}: {reason})")
            else:
                print(f"handoff_manifest.py: {path} is not there to be consulted")
        self.reports[path] = report
        return report

    def readers(self, source):
        """Sign-off runs consulted that list source among their inputs, with its digest."""
        found = []
        for path, report in self.reports.items():
            if report and source in report.get("inputs", {}):
                found.append((report.get("name", path), report["inputs"][source]))
        return found

    def same_content(self, digest):
        """An input of a sign-off run consulted whose content equals digest."""
        for path, report in self.reports.items():
            for source, expected in (report or {}).get("inputs", {}).items():
                if expected == digest:
                    return source, report.get("name", path)
        return None

    def run(self):
        arguments = self.arguments
        files = collections.defaultdict(list)
        for item in arguments.file:
            copy, sep, source = item.partition("=")
            level, slash, name = copy.partition("/")
            if not sep or not slash:
                sys.exit(f"handoff_manifest.py: --file {item} is not LEVEL/COPY=SOURCE")
            files[level].append((name, os.path.normpath(source)))
        layout_defs = pairs(arguments.layout_def, "--layout-def")
        notes = pairs(arguments.note, "--note")
        missing = pairs(arguments.missing, "--missing")

        if arguments.constraints_check:
            try:
                with open(arguments.constraints_check) as stream:
                    self.constraints_check = json.load(stream)
            except (OSError, ValueError) as error:
                reason = error.strerror if isinstance(error, OSError) else str(error)
                self.problem(f"the constraints' reading check left no report ({arguments.constraints_check}: {reason})")

        # Every level's sign-off run first, since one run may have read another level's views
        for level, layout, report_path in arguments.level:
            self.read_report(report_path, level)
        for report_path in arguments.reader:
            self.read_report(report_path)

        for level, layout, report_path in arguments.level:
            print(f"handoff_manifest.py: checking {arguments.revision}/{level} against {report_path}")
            report = self.reports[report_path]
            entry = {"layout": layout, "files": []}
            if level in notes:
                entry["note"] = notes[level]
            self.levels[level] = entry
            if report is None:
                for copy_name, source in files[level]:
                    copy = os.path.join(arguments.folder, level, copy_name)
                    if os.path.isfile(copy):
                        record = {"file": f"{level}/{copy_name}", "bytes": os.path.getsize(copy),
                                  "sha256": sha256(copy), "source": source,
                                  "check": "none, since no sign-off run has judged this layout"}
                        if copy_name.endswith(".sdc"):
                            record["check"] = "not checked against sign-off, since no sign-off run has judged " \
                                "this layout; " + self.read_alone(level, copy_name, record)
                        entry["files"].append(record)
                continue
            name = report.get("name", report_path)
            inputs = report.get("inputs", {})
            entry["signoff"] = {
                "report": report_path,
                "name": name,
                "version": report.get("version"),
                "verdict": report.get("verdict"),
                "release": report.get("release"),
                "not_run": report.get("not_run", []),
            }
            if report.get("verdict") != "PASS":
                self.problem(f"{level}: sign-off {name} says {report.get('verdict')}, not PASS")

            # The layout that sign-off judged
            for kind in ("def", "gds"):
                source = os.path.normpath(os.path.join(layout, f"final.{kind}"))
                if source not in inputs:
                    self.problem(f"{level}: sign-off {name} lists no {source} among its inputs")
                    continue
                entry["signoff"][kind] = {"path": source, "sha256": inputs[source]}
            if "def" in entry["signoff"]:
                judged = entry["signoff"]["def"]
                if not os.path.isfile(judged["path"]):
                    self.problem(f"{level}: {judged['path']} is missing")
                elif sha256(judged["path"]) != judged["sha256"]:
                    self.problem(f"{level}: {judged['path']} differs from the DEF that sign-off {name} "
                                 "judged, so the layout was rebuilt after it")

            spef_corners = sorted(item["name"] for item in report.get("checks", {}).get("parasitics", {}).get("items", []))
            copied_corners = []
            for copy_name, source in files[level]:
                record = self.check_file(level, name, report_path, layout, copy_name, source,
                                         layout_defs.get(level), entry)
                if record is None:
                    continue
                entry["files"].append(record)
                if copy_name.endswith(".spef"):
                    copied_corners.append(copy_name[len(level) + 1:-len(".spef")])
            if sorted(copied_corners) != spef_corners:
                self.problem(f"{level}: parasitics for {', '.join(sorted(copied_corners)) or 'no corner'}, "
                             f"but sign-off {name} extracted {', '.join(spef_corners) or 'none'}")
            shipped = [copy_name for copy_name, _ in files[level]]
            for source in sorted(inputs):
                if re.fullmatch(rf"constraints/{re.escape(level)}\.\w+\.sdc", source) and \
                        os.path.basename(source) not in shipped:
                    self.problem(f"{level}: sign-off {name} read {source}, whose mode the hand-off leaves out")

        return self.write(missing)

    def check_file(self, level, name, report_path, layout, copy_name, source, layout_def, entry):
        copy = os.path.join(self.arguments.folder, level, copy_name)
        if not os.path.isfile(copy):
            self.problem(f"{level}: {copy} was not copied from {source}")
            return None
        digest = sha256(copy)
        record = {"file": f"{level}/{copy_name}", "bytes": os.path.getsize(copy), "sha256": digest,
                  "source": source}
        readers = self.readers(source)
        report_folder = os.path.dirname(report_path)

        same = self.same_content(digest)
        if readers:
            for reader, expected in readers:
                if digest != expected:
                    self.problem(f"{level}: {copy_name} differs from the {source} that sign-off {reader} read", record)
            record["check"] = "equal to the file that sign-off " + ", ".join(reader for reader, _ in readers) + " read"
        elif copy_name.endswith(".spef"):
            if os.path.dirname(source) != os.path.join(report_folder, "parasitics"):
                self.problem(f"{level}: {source} is not from the parasitics of sign-off {name}", record)
            elif spef_design(copy) != os.path.basename(layout).removesuffix("_eco"):
                self.problem(f"{level}: {copy_name} holds design {spef_design(copy)}", record)
            record["check"] = f"extracted by sign-off {name} from the DEF that it judged"
        elif copy_name.endswith(".v"):
            judged = os.path.join(report_folder, "layout", "final.v")
            if not os.path.isfile(judged):
                self.problem(f"{level}: no {judged} to compare {copy_name} with", record)
            elif netlist_statements(copy) != netlist_statements(judged):
                self.problem(f"{level}: {copy_name} differs from {judged}, the netlist that sign-off {name} "
                             "wrote from the DEF that it judged", record)
            record["check"] = (f"equal to {judged}, which sign-off {name} wrote from the DEF that it judged, "
                               "with fill and tap cells left out and pins in either order")
        elif copy_name.endswith((".lef", ".lib")) and layout_def:
            judged = entry.get("signoff", {}).get("def")
            if not os.path.isfile(layout_def):
                self.problem(f"{level}: no {layout_def} to tie {copy_name} to its layout", record)
            elif judged is None or sha256(layout_def) != judged["sha256"]:
                self.problem(f"{level}: the database that {copy_name} was written from gives a DEF other "
                             f"than the one that sign-off {name} judged", record)
            record["check"] = (f"written from {layout}/final.odb, whose DEF ({layout_def}) equals the one "
                               f"that sign-off {name} judged")
        elif copy_name.endswith(".sdc"):
            record["check"] = self.written_from(level, name, report_path, layout, copy_name, record) + "; " \
                + self.read_alone(level, copy_name, record)
        elif same:
            record["check"] = f"same content as {same[0]}, which sign-off {same[1]} read"
        else:
            record["check"] = "not read by any sign-off run consulted"
            self.unchecked.append(record["file"])
        if "problems" in record:
            record["check"] = "FAILED: " + record["check"]
        return record

    def written_from(self, level, name, report_path, layout, copy_name, record):
        """Plain constraints are written from the mode's constraints, which must be the files that
        sign-off read."""
        inputs = (self.reports.get(report_path) or {}).get("inputs", {})
        mode_file = f"constraints/{copy_name}"
        for source in (mode_file, f"constraints/{level}.sdc"):
            if source not in inputs:
                if source == mode_file:
                    self.problem(f"{level}: {copy_name} is written from {source}, which sign-off {name} did not read",
                                 record)
                continue
            if not os.path.isfile(source) or sha256(source) != inputs[source]:
                self.problem(f"{level}: {source} differs from the file that sign-off {name} read, so {copy_name} "
                             "does not hold the constraints that it judged", record)
        return (f"written by the router on {layout}/final.odb from {mode_file}, which sign-off {name} read, "
                "with each port delay against its clock")

    def read_alone(self, level, copy_name, record):
        """The reading check's verdict on this copy."""
        report = self.constraints_check
        if report is None:
            self.problem(f"{level}: {copy_name} has no reading check", record)
            return "no reading check"
        checked = report.get("files", {}).get(f"{level}/{copy_name}")
        if checked is None:
            self.problem(f"{level}: the reading check did not read {copy_name}", record)
            return "not read by the reading check"
        if checked.get("sha256") != record["sha256"]:
            self.problem(f"{level}: {copy_name} differs from the file that the reading check read", record)
        for problem in checked.get("problems", []):
            self.problem(f"{level}: {copy_name}: {problem}", record)
        corners = ", ".join(checked.get("sessions", {})) or "no corner"
        return (f"read alone with {level}.v, the parasitics and Liberty views in {report.get('analyzer')} at "
                f"{corners}, every port constrained ({self.arguments.constraints_check})")

    def write(self, missing):
        folder = self.arguments.folder
        manifest = {
            "generated_by": f"{GENERATOR} (make handoff); do not edit",
            "revision": self.arguments.revision,
            "commit": commit(),
            "status": "PASS" if not self.problems else "FAIL",
            "problems": self.problems,
            "unchecked": self.unchecked,
            "missing": missing,
            "levels": self.levels,
        }
        os.makedirs(folder, exist_ok=True)
        checksums = os.path.join(folder, "SHA256SUMS")
        if os.path.exists(checksums):
            os.remove(checksums)
        with open(os.path.join(folder, "manifest.json"), "w") as stream:
            json.dump(manifest, stream, indent=2)
            stream.write("\n")
        count = sum(len(entry["files"]) for entry in self.levels.values())
        if self.unchecked:
            print(f"handoff_manifest.py: {len(self.unchecked)} files that no sign-off run read: "
                  + ", ".join(self.unchecked))
        for level, reason in missing.items():
            print(f"handoff_manifest.py: {self.arguments.revision}/{level} left out: {reason}")
        if self.problems:
            print(f"handoff_manifest.py: {self.arguments.revision}: FAIL, {len(self.problems)} problems, "
                  f"manifest in {folder}/manifest.json")
            return 1
        with open(checksums, "w") as stream:
            stream.write(f"# Generated by {GENERATOR} (make handoff); check with sha256sum -c\n")
            for entry in self.levels.values():
                for record in entry["files"]:
                    stream.write(f"{record['sha256']}  {record['file']}\n")
        print(f"handoff_manifest.py: {self.arguments.revision}: PASS, {count} files of "
              f"{len(self.levels)} levels, manifest in {folder}/manifest.json")
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--revision", required=True, help="base or eco")
    parser.add_argument("--folder", required=True, help="the revision's hand-off folder")
    parser.add_argument("--level", nargs=3, action="append", default=[], metavar=("LEVEL", "LAYOUT", "REPORT"),
                        help="a level, its layout folder and the report.json of the sign-off run that judged it")
    parser.add_argument("--file", action="append", default=[], help="LEVEL/COPY=SOURCE of each copied file")
    parser.add_argument("--layout-def", action="append", default=[],
                        help="LEVEL=DEF written from the database that the level's views were written from")
    parser.add_argument("--constraints-check", help="report.json of scripts/check_handoff_sdc.py on this folder")
    parser.add_argument("--reader", action="append", default=[],
                        help="report.json of another sign-off run to consult for the files that it read")
    parser.add_argument("--note", action="append", default=[], help="LEVEL=TEXT")
    parser.add_argument("--missing", action="append", default=[], help="LEVEL=REASON of a level left out")
    arguments = parser.parse_args()
    if not arguments.level:
        sys.exit("handoff_manifest.py: no --level given")
    sys.exit(Revision(arguments).run())


if __name__ == "__main__":
    main()
