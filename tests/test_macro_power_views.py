#!/usr/bin/env python3
"""Memory timing views without power, on the kit's views and on a cut one"""

import os
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
KIT_LIB = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "asap7", "lib", "NLDM")


def run_views(kit_lib, out, *macros):
    command = [sys.executable, os.path.join(ROOT, "scripts", "macro_power_views.py"),
               "--kit-lib", kit_lib, "--out", out, *macros]
    result = subprocess.run(command, capture_output=True, text=True, timeout=120)
    print(f"macro_power_views {' '.join(macros) or 'all'}: exit {result.returncode}")
    return result


class MacroPowerViews(unittest.TestCase):
    def test_kit_views_keep_timing(self):
        with tempfile.TemporaryDirectory() as out:
            result = run_views(KIT_LIB, out)
            self.assertEqual(result.returncode, 0, result.stderr)
            with open(os.path.join(out, "fakeram7_64x256.lib")) as handle:
                view = handle.read()
            self.assertNotIn("internal_power(", view)
            self.assertNotRegex(view, r"(?m)^\s*cell_leakage_power")
            self.assertIn("timing()", view)

    def test_cut_view_fails(self):
        with tempfile.TemporaryDirectory() as folder:
            with open(os.path.join(KIT_LIB, "fakeram_256x64.lib")) as handle:
                lines = handle.read().splitlines()
            with open(os.path.join(folder, "fakeram_256x64.lib"), "w") as handle:
                handle.write("\n".join(lines[:200]) + "\n")
            result = run_views(folder, os.path.join(folder, "out"), "fakeram_256x64")
            self.assertEqual(result.returncode, 1, result.stdout)
            self.assertIn("ends inside a group", result.stderr)


if __name__ == "__main__":
    unittest.main(verbosity=2)
