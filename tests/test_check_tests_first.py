#!/usr/bin/env python3
"""Tests-first check on hand-written bench summaries"""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
RUNS = ("workload", "axi", "reset_axi", "reset_core")


def run_check(results, logs):
    folder = tempfile.mkdtemp()
    with open(os.path.join(folder, "runs.log"), "w") as handle:
        for name, result in results.items():
            handle.write(f"{name:<28} {result}    1.0 s  \n")
    for name, text in logs.items():
        with open(os.path.join(folder, f"{name}.log"), "w") as handle:
            handle.write(text)
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_tests_first.py"), os.path.join(folder, "runs.log"),
               "--logs", folder, "--failing", "axi", "reset_axi", "reset_core"]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    print(f"exit {result.returncode}")
    return result


def response_error(name):
    return f"ERROR {name}: write to 0x10 got bresp 0, expected 2\nBENCH FAIL\n"


class TestsFirst(unittest.TestCase):
    def test_new_checks_failing_pass(self):
        results = {"workload": "PASS", "axi": "FAIL", "reset_axi": "FAIL", "reset_core": "FAIL"}
        result = run_check(results, {name: response_error(name) for name in RUNS[1:]})
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_new_check_passing_fails(self):
        results = {"workload": "PASS", "axi": "PASS", "reset_axi": "FAIL", "reset_core": "FAIL"}
        result = run_check(results, {name: response_error(name) for name in RUNS[2:]})
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("axi PASS, expected FAIL", result.stdout)

    def test_other_failure_fails(self):
        results = {"workload": "PASS", "axi": "FAIL", "reset_axi": "FAIL", "reset_core": "FAIL"}
        logs = {name: response_error(name) for name in RUNS[1:]}
        logs["axi"] = "ERROR axi: dec_data mismatch at beat 3\nBENCH FAIL\n"
        result = run_check(results, logs)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("failed first on something else", result.stdout)

    def test_old_run_failing_fails(self):
        results = {"workload": "FAIL", "axi": "FAIL", "reset_axi": "FAIL", "reset_core": "FAIL"}
        logs = {name: response_error(name) for name in RUNS}
        result = run_check(results, logs)
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("workload FAIL, expected PASS", result.stdout)

    def test_empty_summary_fails(self):
        result = run_check({}, {})
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("no run results", result.stdout)


if __name__ == "__main__":
    unittest.main(verbosity=2)
