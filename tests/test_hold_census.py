#!/usr/bin/env python3
"""Hold census targets on a small census"""

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "hold_census.py")
CENSUS = os.path.join(ROOT, "tests", "cases", "hold_census")
STAGES = ["4_cts", "5_1_grt", "7_eco"]

# Buffers of the last stage by class, as the census files hold them
COUNTS = {"memory": 2, "scan": 3, "register": 4, "port": 1}


def count_classes(stage):
    with open(os.path.join(CENSUS, stage, "buffers.tsv")) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        column = header.index("class")
        counts = {}
        for line in handle:
            if line.strip():
                name = line.rstrip("\n").split("\t")[column]
                counts[name] = counts.get(name, 0) + 1
    return counts


def run(label, *options, folder=CENSUS, stages=STAGES):
    command = [sys.executable, SCRIPT, folder, "--stages", *stages, "--margin", "15", *options]
    result = subprocess.run(command, capture_output=True, text=True, timeout=60)
    output = result.stdout + result.stderr
    print(f"hold_census {label}: {' '.join(options) or 'no targets'}, exit {result.returncode}")
    for line in output.splitlines():
        if line.startswith(("hold_census: pass", "hold_census: FAIL", "hold_census: PASS")) or "error:" in line:
            print(f"  {line}")
    return result.returncode, output


class Targets(unittest.TestCase):
    def setUp(self):
        self.assertEqual(count_classes("7_eco"), COUNTS)

    def test_without_targets_keeps_table(self):
        folder = tempfile.mkdtemp(prefix="hold_census_")
        self.addCleanup(shutil.rmtree, folder)
        table = os.path.join(folder, "7_eco.tsv")
        returncode, output = run("plain", "--before", "4_cts", "--tsv", table)
        self.assertEqual(returncode, 0, output)
        self.assertIn("hold_census: 10 hold buffers in 7_eco", output)
        self.assertRegex(output, r"\nall +6 +6 +3 +1 +10\n")
        self.assertNotRegex(output, r"hold_census: (pass|FAIL|PASS)")
        with open(table) as handle:
            self.assertEqual(handle.read().splitlines()[-1], "all\t\t6\t\t6\t3\t1\t10")

    def test_total_passes_at_its_limit(self):
        returncode, output = run("total_at", "--max-total", "10")
        self.assertEqual(returncode, 0, output)
        self.assertIn("hold_census: pass total: 10 hold buffers in 7_eco, at most 10", output)
        self.assertIn("hold_census: PASS 1 targets met in 7_eco", output)

    def test_total_above_limit_fails(self):
        returncode, output = run("total_over", "--max-total", "9")
        self.assertEqual(returncode, 1, output)
        self.assertIn("hold_census: FAIL total: 10 hold buffers in 7_eco, at most 9", output)
        self.assertIn("hold_census: FAIL 1 of 1 targets missed in 7_eco", output)

    def test_each_class_passes_at_its_limit(self):
        for name, count in COUNTS.items():
            with self.subTest(name=name):
                returncode, output = run(f"{name}_at", "--max-class", f"{name}={count}")
                self.assertEqual(returncode, 0, output)
                self.assertIn(f"hold_census: pass {name}: {count} hold buffers in 7_eco, at most {count}", output)

    def test_each_class_above_limit_fails(self):
        for name, count in COUNTS.items():
            with self.subTest(name=name):
                returncode, output = run(f"{name}_over", "--max-class", f"{name}={count - 1}")
                self.assertEqual(returncode, 1, output)
                self.assertIn(f"hold_census: FAIL {name}: {count} hold buffers in 7_eco, at most {count - 1}",
                              output)

    def test_all_targets_judged_together(self):
        returncode, output = run("mixed", "--max-total", "10", "--max-class", "register=3", "--max-class", "scan=3",
                                 "--max-class", "port=0")
        self.assertEqual(returncode, 1, output)
        self.assertIn("hold_census: pass total: 10 hold buffers in 7_eco, at most 10", output)
        self.assertIn("hold_census: FAIL register: 4 hold buffers in 7_eco, at most 3", output)
        self.assertIn("hold_census: pass scan: 3 hold buffers in 7_eco, at most 3", output)
        self.assertIn("hold_census: FAIL port: 1 hold buffers in 7_eco, at most 0", output)
        self.assertIn("hold_census: FAIL 2 of 4 targets missed in 7_eco", output)

    def test_last_stage_is_judged(self):
        self.assertEqual(count_classes("5_1_grt")["register"], 3)
        returncode, output = run("grt", "--max-class", "register=3", stages=STAGES[:2])
        self.assertEqual(returncode, 0, output)
        self.assertIn("hold_census: pass register: 3 hold buffers in 5_1_grt, at most 3", output)

    def test_bad_targets_refused(self):
        for options, text in [(["--max-class", "flops=3"], "'flops=3' is not CLASS=COUNT"),
                              (["--max-class", "register"], "'register' is not CLASS=COUNT"),
                              (["--max-class", "register=-1"], "'register=-1' is not CLASS=COUNT"),
                              (["--max-class", "scan=3", "--max-class", "scan=4"], "--max-class gives scan 2 times"),
                              (["--max-total", "-1"], "--max-total must be at least 0")]:
            with self.subTest(options=options):
                returncode, output = run("bad", *options)
                self.assertEqual(returncode, 2, output)
                self.assertIn(text, output)

    def test_empty_and_broken_census(self):
        folder = tempfile.mkdtemp(prefix="hold_census_")
        self.addCleanup(shutil.rmtree, folder)
        os.makedirs(os.path.join(folder, "7_eco"))
        path = os.path.join(folder, "7_eco", "buffers.tsv")

        # Count no buffers from a census with its header only
        with open(path, "w") as handle:
            handle.write("buffer\tcell\tclass\tgroup\tstartpoint\tendpoint\tslack_ps\n")
        returncode, output = run("empty", "--max-total", "0", "--max-class", "register=0", folder=folder,
                                 stages=["7_eco"])
        self.assertEqual(returncode, 0, output)
        self.assertIn("hold_census: PASS 2 targets met in 7_eco", output)

        # Fail on a census without its class column and on a blank file
        for text in ["buffer\tcell\tgroup\nhold1\tBUFx2_ASAP7_75t_R\tregister\n", ""]:
            with open(path, "w") as handle:
                handle.write(text)
            returncode, output = run("broken", "--max-total", "10", folder=folder, stages=["7_eco"])
            self.assertEqual(returncode, 1, output)
            self.assertRegex(output, r"hold_census: FAIL .*buffers\.tsv has no column (\w+, )*class")
        returncode, output = run("missing", "--max-total", "10", folder=folder, stages=["4_cts", "7_eco"])
        self.assertEqual(returncode, 1, output)
        self.assertIn("hold_census: FAIL no census of 4_cts", output)


if __name__ == "__main__":
    unittest.main(verbosity=2)
