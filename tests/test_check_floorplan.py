#!/usr/bin/env python3
"""Floorplan check on small hand-written floorplans"""

import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "floorplan")
KIT_LEF = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lef")


def run_check(case, *options):
    command = [sys.executable, os.path.join(ROOT, "scripts", "check_floorplan.py"),
               os.path.join(CASES, f"{case}.def"), "--lef", KIT_LEF,
               "--settings", os.path.join(CASES, f"{case}.mk"), *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(f"{case}: exit {result.returncode}, {result.stdout.count('FAIL ')} failed items")
    return result


class FloorplanCheck(unittest.TestCase):
    def test_good_floorplan_passes(self):
        result = run_check("good")
        self.assertEqual(result.returncode, 0, result.stdout)
        self.assertIn("check_floorplan: PASS", result.stdout)

    def test_bad_floorplan_fails(self):
        result = run_check("bad", "--chains")
        self.assertEqual(result.returncode, 1, result.stdout)
        failures = [line for line in result.stdout.splitlines() if line.startswith("  FAIL")]
        expected = [
            "aspect 1.243",
            "msg_east_1 (fakeram7_64x256, R90)",
            "minima_0 (fakeregfile_128x64, MY): pins face east into a channel of 9.5 um, blocked by minima_1",
            "symbols (fakeram_256x64, MY): halo None",
            "sym_data[0] on east M4, expected west M4",
            "dec_valid on south M5, expected east M4",
            "no layer above M7",
            "routing layers M2 to M8",
            "0 complete scan chains",
            "1 flops without scan left",
            "0 of 1 spare flops off the chains with D, SI, SE and CLK tied low; not so: spare_c00_flop",
        ]
        for text in expected:
            self.assertTrue(any(text in line for line in failures), f"no failure naming '{text}'")


if __name__ == "__main__":
    unittest.main(verbosity=2)
