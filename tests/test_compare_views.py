#!/usr/bin/env python3
"""View comparison on deliberate faults

Make passes one corner's view and netlist figures in COMPARE_VIEW and COMPARE_NETLIST, with the corner in
COMPARE_CORNER, after make views-compare has written the figures.
"""

import csv
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "compare_views.py")
PINS = ["sym_data[0]", "dec_ready", "dec_fail", "clk"]


def setting(name):
    value = os.environ.get(name)
    if not value:
        raise RuntimeError(f"{name} is not set; run the test through make views-compare-fault")
    return value


def compare(view, netlist, pins):
    corner = setting("COMPARE_CORNER")
    result = subprocess.run([sys.executable, SCRIPT, "--view", f"{corner}={view}", "--netlist", f"{corner}={netlist}"]
                            + pins, capture_output=True, text=True, cwd=ROOT, timeout=300)
    return result.returncode, result.stdout + result.stderr


def scale_arc(text, pin, timing_type, table, factor):
    """The view with one table of one pin's arc scaled"""
    start = text.index(f"timing_type : {timing_type};", text.index(f'pin("{pin}")'))
    values = text.index("values(", text.index(f"{table}(", start))
    closing = text.index(");", values)
    scaled = re.sub(r"-?\d+(?:\.\d+)?", lambda match: f"{float(match.group()) * factor:.2f}", text[values:closing])
    return text[:values] + scaled + text[closing:]


class CompareViews(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp(prefix="compare_views.", dir=os.path.join(ROOT, "build"))
        cls.view = setting("COMPARE_VIEW")
        cls.netlist = setting("COMPARE_NETLIST")
        cls.corner = setting("COMPARE_CORNER")
        cls.clean = compare(cls.view, cls.netlist, PINS)
        print(f"clean view: exit {cls.clean[0]}")

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def test_clean_view_passes(self):
        self.assertEqual(self.clean[0], 0, self.clean[1])

    def test_scaled_setup_table(self):
        with open(self.view) as handle:
            text = handle.read()
        faulty = os.path.join(self.folder, "scaled.lib")
        with open(faulty, "w") as handle:
            handle.write(scale_arc(text, "sym_data[0]", "setup_rising", "rise_constraint", 1.1))
        status, output = compare(faulty, self.netlist, PINS)
        print(f"scaled setup table: exit {status}")
        self.assertEqual(status, 1, output)
        self.assertIn(f"FAIL {self.corner} sym_data[0] setup rise to clk: view", output)
        self.assertEqual(output.count("compare_views: FAIL"), 1, output)

    def test_pin_without_arc(self):
        status, output = compare(self.view, self.netlist, PINS + ["test_mode"])
        print(f"pin without arc: exit {status}")
        self.assertEqual(status, 1, output)
        self.assertIn(f"FAIL {self.corner} test_mode: no arc in the view", output)

    def test_arc_without_path(self):
        faulty = os.path.join(self.folder, "figures.tsv")
        with open(self.netlist, newline="") as source, open(faulty, "w", newline="") as target:
            reader = csv.reader(source, delimiter="\t")
            writer = csv.writer(target, delimiter="\t")
            for row in reader:
                if row[:3] != ["dec_fail", "clk", "late rise"]:
                    writer.writerow(row)
        status, output = compare(self.view, faulty, PINS)
        print(f"arc without path: exit {status}")
        self.assertEqual(status, 1, output)
        self.assertIn(f"FAIL {self.corner} dec_fail late rise to clk: no path in the netlist", output)

    def test_missing_figures(self):
        status, output = compare(self.view, os.path.join(self.folder, "absent.tsv"), PINS)
        print(f"missing figures: exit {status}")
        self.assertNotEqual(status, 0, output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
