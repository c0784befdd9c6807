#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# fault_case.py  One check on a damaged input, expected to fail
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
from pathlib import Path

STAMP = ".fault_case"


class NotRun(Exception):
    pass


def arguments():
    parser = argparse.ArgumentParser(description="Run a check on a damaged input and expect it to fail")
    parser.add_argument("mode", choices=["control", "case"])
    parser.add_argument("--name", required=True)
    parser.add_argument("--work", required=True, help="folder of every case")
    parser.add_argument("--good", nargs="*", default=[], help="good inputs that must exist")
    parser.add_argument("--make", help="command that writes the damaged input")
    parser.add_argument("--check", required=True, help="the check's command")
    parser.add_argument("--expect", help="fail line of the check, a regular expression")
    parser.add_argument("--control", help="log of the check on the good input")
    parser.add_argument("--done", help="line of a control run that shows the check reached its verdict")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each command")
    options = parser.parse_args()
    if options.mode == "case" and not (options.make and options.expect):
        parser.error("a case needs --make and --expect")
    if options.mode == "control" and not options.done:
        parser.error("a control run needs --done")
    return options


def fresh_folder(path):
    if path.exists():
        if any(path.iterdir()) and not (path / STAMP).exists():
            raise NotRun(f"{path} holds files that no fault case wrote")
        shutil.rmtree(path)
    path.mkdir(parents=True)
    (path / STAMP).touch()


# A simulator build leaves compiler jobs behind its own process, so the
# command runs in a session of its own and the whole session is stopped.
def stop(process):
    os.killpg(process.pid, signal.SIGKILL)
    process.wait()


def run(command, log_path, timeout):
    environment = dict(os.environ, TMPDIR="/tmp")
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(shlex.split(command), stdout=log, stderr=subprocess.STDOUT,
                                       env=environment, start_new_session=True)
        except OSError as error:
            return None, [f"cannot start: {error}"]
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            stop(process)
            return None, [f"timed out after {timeout} s"]
        except KeyboardInterrupt:
            stop(process)
            raise
    return status, Path(log_path).read_text(errors="replace").splitlines()


def last_line(lines):
    filled = [line.strip() for line in lines if line.strip()]
    return filled[-1] if filled else "no output"


def first_match(pattern, lines):
    return next((line.strip() for line in lines if pattern.search(line)), None)


def check_good(paths):
    for path in paths:
        if not os.path.exists(path):
            raise NotRun(f"good input {path} not found")


# ----------------------------------------------------------------------------
# Control run on the good input
# ----------------------------------------------------------------------------
# The log is kept only when the check reached its verdict, and a case that
# names the control is not run without it.
def control(options):
    work = Path(options.work)
    work.mkdir(parents=True, exist_ok=True)
    log_path = work / f"control_{options.name}.log"
    running = work / f"control_{options.name}.running"
    log_path.unlink(missing_ok=True)
    check_good(options.good)
    status, lines = run(options.check, running, options.timeout)
    verdict = first_match(re.compile(options.done), lines)
    if status is None or verdict is None:
        raise NotRun(f"the check reached no verdict on the good input ({last_line(lines)}; log {running})")
    running.rename(log_path)
    return f"exit {status}, {verdict}"


# ----------------------------------------------------------------------------
# Case on a damaged input
# ----------------------------------------------------------------------------
def case(options):
    expected = re.compile(options.expect)
    check_good(options.good)
    if options.control:
        if not os.path.isfile(options.control):
            raise NotRun(f"no finished control run {options.control}")
        already = first_match(expected, Path(options.control).read_text(errors="replace").splitlines())
        if already:
            raise NotRun(f"the good input already gives: {already}")

    folder = Path(options.work) / options.name
    fresh_folder(folder)
    status, lines = run(options.make, folder / "make.log", options.timeout)
    if status != 0:
        raise NotRun(f"bad input not made: {last_line(lines)}")

    status, lines = run(options.check, folder / "check.log", options.timeout)
    caught = first_match(expected, lines)
    if status is None:
        return False, f"check {lines[0]}, log {folder / 'check.log'}"
    if status == 0:
        return False, f"check passed: {last_line(lines)}"
    if caught is None:
        return False, f"exit {status} without the expected line: {last_line(lines)}"
    return True, caught


def main():
    options = arguments()
    label = "CONTROL" if options.mode == "control" else "FAULT"
    try:
        if options.mode == "control":
            print(f"{label} {options.name}: good input checked ({control(options)})", flush=True)
            return 0
        caught, text = case(options)
    except NotRun as reason:
        print(f"{label} {options.name}: NOT RUN ({reason})", flush=True)
        return 1
    print(f"{label} {options.name}: {'caught' if caught else 'NOT CAUGHT'} ({text})", flush=True)
    return 0 if caught else 1


if __name__ == "__main__":
    sys.exit(main())
