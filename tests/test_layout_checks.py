#!/usr/bin/env python3
"""Placed design checks on deliberate faults

Make passes the layout command, the log check and the placed database in LAYOUT_TCL, LAYOUT_LOG_CHECK,
FLOW_DB and PLATFORM_DIR.
"""

import glob
import os
import re
import shlex
import shutil
import subprocess
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "place_checks")
MODE_SDC = os.path.join(ROOT, "constraints", "flow.sdc")


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise RuntimeError(f"{name} is not set; run the test through make check-faults")
    return value


def layout_command(environment):
    """The layout command's words, with its leading NAME=value words moved into the environment

    Make runs the command through a shell, which takes such words as settings; the test runs it directly.
    """
    words = shlex.split(setting("LAYOUT_TCL"))
    while words and re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*=.*", words[0]):
        name, value = words.pop(0).split("=", 1)
        environment[name] = value
    if not words:
        raise RuntimeError("LAYOUT_TCL names no command")
    return words


def expected_fault(path):
    with open(path) as handle:
        match = re.search(r"^# expect: (.+)$", handle.read(), re.M)
    return match.group(1).strip()


def run_checks(database, sdc, folder):
    """Run the placed design checks and the log check; returns the log check's exit and output"""
    log = os.path.join(folder, "check.log")
    environment = dict(os.environ, FLOW_DB=database, FLOW_SDC=sdc)
    with open(log, "w") as handle:
        subprocess.run(layout_command(environment) + [os.path.join(ROOT, "scripts", "check_placed.tcl")],
                       stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT, timeout=600)
    result = subprocess.run(shlex.split(setting("LAYOUT_LOG_CHECK")) + [log], capture_output=True, text=True,
                            cwd=ROOT, timeout=60)
    return result.returncode, result.stdout


class LayoutChecks(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp(prefix="layout_checks.", dir=os.path.join(ROOT, "build"))
        cls.database = os.path.abspath(setting("FLOW_DB"))
        cls.clean = run_checks(cls.database, MODE_SDC, cls.folder)
        print(f"clean database: exit {cls.clean[0]}")

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def judge(self, case, status, output):
        fault = expected_fault(os.path.join(CASES, case))
        print(f"{case}: exit {status}, expects '{fault}'")
        self.assertEqual(status, 1, output)
        self.assertIn(f"FAIL {fault},", output)
        self.assertNotIn(f"FAIL {fault},", self.clean[1], f"the clean database already shows '{fault}'")

    def test_constraint_faults(self):
        cases = sorted(glob.glob(os.path.join(CASES, "*.sdc")))
        self.assertTrue(cases)
        for path in cases:
            with self.subTest(case=os.path.basename(path)):
                self.judge(os.path.basename(path), *run_checks(self.database, path, self.folder))

    def test_database_faults(self):
        cases = sorted(glob.glob(os.path.join(CASES, "*.tcl")))
        self.assertTrue(cases)
        for path in cases:
            with self.subTest(case=os.path.basename(path)):
                faulty = os.path.join(self.folder, os.path.basename(path).replace(".tcl", ".odb"))
                environment = dict(os.environ, FLOW_DB=self.database, FAULT_DB=faulty)
                made = subprocess.run(layout_command(environment) + [path], capture_output=True, text=True,
                                      env=environment, cwd=ROOT, timeout=600)
                self.assertTrue(made.returncode == 0 and os.path.isfile(faulty), made.stdout + made.stderr)
                self.judge(os.path.basename(path), *run_checks(faulty, MODE_SDC, self.folder))


if __name__ == "__main__":
    unittest.main(verbosity=2)
