#!/usr/bin/env python3
"""Release comparison on small views"""

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "compare_releases.py")
CORNERS = ("SS", "FF")
MODES = ("func", "shift")
LATE_RISE = "dec_valid from clk rising_edge late cell_rise"

LIBRARY = """/* small_block test view */
library (small_block_CORNER) {
  delay_model : table_lookup;
  time_unit : "1ps";
  capacitive_load_unit (1,fF);
  comment : "";
  lu_table_template(delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1("0,40,80");
    index_2("2,12,40");
  }
  lu_table_template(check_template) {
    variable_1 : related_pin_transition;
    variable_2 : constrained_pin_transition;
    index_1("0,20,80");
    index_2("0,20,80");
  }
  lu_table_template(tree_template) {
    variable_1 : input_net_transition;
    index_1("0,10,80");
  }
  type ("sym_data") {
    base_type : array;
    data_type : bit;
    bit_width : 2;
    bit_from : 1;
    bit_to : 0;
  }
  cell ("small_block") {
    area : 100.0;
PINS
  }
}
"""


def table(kind, template, first, second, value, extra=""):
    """A table whose entries follow value(first index, second index)"""
    rows = [",".join(f"{value(row, column):.2f}" for column in second) for row in first]
    text = ",\\\n ".join(f'"{row}"' for row in rows)
    return f"        {kind}({template}) {{\n{extra}          values({text});\n        }}\n"


def check_pin(name, direction_text, setup_offset, capacitance=1.5):
    groups = ""
    for check, base in (("setup_rising", 10.0), ("hold_rising", 20.0)):
        offset = setup_offset if check == "setup_rising" else 0.0
        tables = "".join(table(kind, "check_template", (0, 20, 80), (0, 20, 80),
                               lambda related, constrained, base=base, offset=offset: base + offset + 0.1 * related -
                               0.2 * constrained) for kind in ("rise_constraint", "fall_constraint"))
        groups += f'      timing() {{\n        related_pin : "clk";\n        timing_type : {check};\n{tables}      }}\n'
    return (f'    pin("{name}") {{\n      direction : {direction_text};\n      capacitance : {capacitance};\n{groups}'
            f"    }}\n")


def liberty_text(corner="SS", setup_offset=0.0, bump=0.0, drop=(), direction="input", capacitance=1.5):
    scale = {"SS": 1.0, "TT": 0.8, "FF": 0.6}[corner]
    pins = []

    # Give the clock its insertion latency
    trees = ""
    for path, base in (("min_clock_tree_path", 150.0), ("max_clock_tree_path", 300.0)):
        tables = "".join(f'        {kind}(tree_template) {{\n          values("{base * scale:.2f},'
                         f'{(base + 5) * scale:.2f},{(base + 40) * scale:.2f}");\n        }}\n'
                         for kind in ("cell_rise", "cell_fall"))
        trees += f"      timing() {{\n        timing_sense : positive_unate;\n        timing_type : {path};\n" \
                 f"{tables}      }}\n"
    pins.append(f'    pin("clk") {{\n      direction : input;\n      clock : true;\n      capacitance : 2.5;\n'
                f"{trees}    }}\n")

    # Add inputs with setup and hold, one of them a bus
    if "sym_valid" not in drop:
        pins.append(check_pin("sym_valid", direction, setup_offset, capacitance))
    bits = "".join(check_pin(f"sym_data[{bit}]", "input", 0.0) for bit in (1, 0))
    pins.append(f'    bus("sym_data") {{\n      bus_type : sym_data;\n      direction : input;\n{bits}    }}\n')

    # Add the output with its early and late clock-to-output arcs
    # The late rise table gets the bump at 40 ps and 12 fF only, so the change at 20 ps and 10 fF is 0.4 of it.
    arcs = ""
    for side, offset in (("early", 0.0), ("late", 30.0)):
        condition = '        sdf_cond : "1\'b1";\n' if side == "early" else ""
        tables = ""
        for kind in ("cell_rise", "cell_fall"):
            extra, second = "", (2, 12, 40)
            if side == "early":
                extra, second = '          index_2("5,10,20");\n', (5, 10, 20)
            lift = bump if side == "late" and kind == "cell_rise" else 0.0
            tables += table(kind, "delay_template", (0, 40, 80), second,
                            lambda transition, load, offset=offset, lift=lift: scale * (400 + offset) +
                            0.5 * transition + 2 * load + (lift if (transition, load) == (40, 12) else 0.0), extra)
        arcs += f'      timing() {{\n        related_pin : "clk";\n        timing_type : rising_edge;\n{condition}' \
                f"{tables}      }}\n"
    pins.append(f'    pin("dec_valid") {{\n      direction : output;\n      capacitance : 3.0;\n{arcs}    }}\n')
    return LIBRARY.replace("CORNER", corner).replace("PINS\n", "".join(pins))


def sdc_text(mode, output_max=241.38):
    period = 909 if mode == "func" else 10000
    return f"""# small_block {mode} mode

create_clock -name clk -period {period} [get_ports clk]

set_clock_uncertainty -setup 27 [all_clocks]
set pin_skew 30
foreach {{launch capture}} {{clk clk}} {{
    set_clock_uncertainty -hold [expr {{8 + $pin_skew}}] -from [get_clocks $launch] -to [get_clocks $capture]
}}

if {{![info exists port_hold_guard]}} {{
    set port_hold_guard 0
}}
set inputs [get_ports -filter "direction == input && name != clk" *]
set_input_delay -clock clk -max 600.5 $inputs
set_input_delay -clock clk -min [expr {{295.45 - $port_hold_guard}}] $inputs
set_output_delay -clock clk -max {output_max} [get_ports {{dec_valid}}]
set_output_delay -clock clk -min -295.45 [get_ports dec_valid]
set_load 10 [all_outputs]
set_propagated_clock [all_clocks]
"""


def scan_data(lengths=(12, 11)):
    chains = [{"chain": index, "scan_in": f"scan_in[{index}]", "scan_out": f"scan_out[{index}]", "length": length,
               "inverts": index == 1, "segments": [], "lockups": [], "elements": []}
              for index, length in enumerate(lengths)]
    return {"design": "small_block", "controls": {"shift": {"scan_en": 1}, "capture": {"scan_en": 0}},
            "chains": chains}


def scan_table(data):
    rows = [f"{chain['chain']:<6} {chain['scan_in']:<12} {chain['scan_out']:<13} {chain['length']:<7} "
            f"{'inverted' if chain['inverts'] else 'true':<9} clk rise ({chain['length']})  none"
            for chain in data["chains"]]
    controls = [f"{port:<17} {value:>5} {data['controls']['capture'][port]:>8}"
                for port, value in data["controls"]["shift"].items()]
    return "\n".join(["small_block scan chains", "", "Scan controls", "", "port              shift  capture",
                      *controls, "", "Chains", "",
                      "chain  scan_in      scan_out      length  output    clock domains  lockup latches",
                      *rows, "", "Spare flops, off the chains with every input tied low: 0", ""])


def run(*arguments):
    result = subprocess.run([sys.executable, SCRIPT, "--design", "small_block", "--corners", *CORNERS,
                             "--modes", *MODES, *arguments], capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    print(f"compare_releases {' '.join(os.path.basename(argument) for argument in arguments)}: "
          f"exit {result.returncode}")
    return result.returncode, output


class ReleaseComparison(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="compare_releases_")
        self.addCleanup(shutil.rmtree, self.folder)
        self.reference = self.views("reference")
        self.new = self.views("new")
        self.table = os.path.join(self.folder, "table.rst")
        self.record = os.path.join(self.folder, "record.json")

    def views(self, name, scan=None, sdc=None, **liberty):
        folder = os.path.join(self.folder, name)
        os.makedirs(folder, exist_ok=True)
        for corner in CORNERS:
            self.write(folder, f"small_block_{corner}.lib", liberty_text(corner, **liberty))
            for mode in MODES:
                self.write(folder, f"small_block_{mode}_{corner}.sdc", (sdc or sdc_text)(mode))
        self.write(folder, "small_block_scan.json", json.dumps(scan or scan_data()))
        self.write(folder, "small_block_scan.txt", scan_table(scan or scan_data()))
        return folder

    @staticmethod
    def write(folder, name, text):
        with open(os.path.join(folder, name), "w") as handle:
            handle.write(text)

    def compare(self, *options, new=None):
        return run("--reference", self.reference, "--new", new or self.new, "--table", self.table,
                   "--json", self.record, *options)

    def check_fails(self, output, *texts):
        self.assertIn("compare_releases: FAIL", output)
        lines = [line for line in output.splitlines() if line.startswith(("  DIFF", "  WORSE"))]
        print("\n".join(lines[:6]))
        for text in texts:
            self.assertTrue(any(text in line for line in lines), f"no line naming '{text}':\n{output}")

    def test_equal_folders_pass(self):
        returncode, output = self.compare()
        self.assertEqual(returncode, 0, output)
        self.assertIn("compare_releases: PASS same structure", output)
        self.assertIn("not judged (no --tolerance-ps)", output)
        self.assertIn("compare_releases: SDC: 0 of 40 values changed", output)
        self.assertRegex(output, r"compare_releases: \d+ values compared, 0 changed")
        with open(self.record) as handle:
            record = json.load(handle)
        self.assertEqual(record["result"], "PASS")

        # Read each table at 20 ps and 10 fF, where the delay tables' planes give 430 or 400 ps + 10 + 20 ps
        values = {entry["key"]: entry for entry in record["changes"] if entry["where"] == "Liberty SS"}
        self.assertAlmostEqual(values[LATE_RISE]["reference"], 460.0, places=6)
        self.assertAlmostEqual(values["dec_valid from clk rising_edge early cell_rise"]["reference"], 430.0,
                               places=6)
        self.assertAlmostEqual(values["clk max_clock_tree_path positive_unate cell_rise"]["reference"], 310.0,
                               places=6)
        with open(self.table) as handle:
            table = handle.read()
        self.assertIn("None of the 40 SDC delay, latency and uncertainty values changes.", table)
        self.assertIn("The 2 scan chains keep their lengths and output polarities.", table)

    def test_removed_pin_fails(self):
        new = self.views("removed", drop=("sym_valid",))
        returncode, output = self.compare(new=new)
        self.assertEqual(returncode, 1, output)
        self.check_fails(output, "Liberty SS: pin sym_valid missing from the new view",
                         "Liberty SS: arc sym_valid from clk setup_rising rise_constraint missing",
                         "SDC func SS: set_input_delay sym_valid clock clk max missing from the new SDC")

    def test_changed_direction_fails(self):
        new = self.views("direction", direction="inout")
        returncode, output = self.compare(new=new)
        self.assertEqual(returncode, 1, output)
        self.check_fails(output, "Liberty FF: pin sym_valid direction input became inout")

    def test_changed_arc_is_reported(self):
        new = self.views("bumped", bump=10.0)
        returncode, output = self.compare(new=new)
        self.assertEqual(returncode, 0, output)
        self.assertIn("compare_releases: SS clock-to-output max: 1 of 2 changed, largest increase +4.00 ps on "
                      "dec_valid, largest decrease none", output)
        self.assertIn("not judged", output)
        with open(self.record) as handle:
            changes = {(entry["where"], entry["key"]): entry["change"] for entry in json.load(handle)["changes"]}
        self.assertAlmostEqual(changes[("Liberty SS", LATE_RISE)], 4.0, places=6)
        self.assertAlmostEqual(changes[("Liberty FF", LATE_RISE)], 4.0, places=6)
        with open(self.table) as handle:
            self.assertRegex(handle.read(), r"SS +clock-to-output max +1 of 2 +\+4\.00 ps +dec_valid")

    def test_worse_setup_beyond_tolerance_fails(self):
        new = self.views("setup", setup_offset=6.0)
        returncode, output = self.compare("--tolerance-ps", "5", new=new)
        self.assertEqual(returncode, 1, output)
        self.check_fails(output, "WORSE Liberty SS from clk setup_rising rise_constraint on sym_valid: 8.00 to 14.00 "
                                 "(+6.00 ps, tolerance 5 ps)")
        returncode, output = self.compare("--tolerance-ps", "8", new=new)
        self.assertEqual(returncode, 0, output)
        self.assertIn("compare_releases: 0 values worsen", output)

        # A smaller setup constraint is a gain for the chip
        better = self.views("better", setup_offset=-6.0)
        returncode, output = self.compare("--tolerance-ps", "5", new=better)
        self.assertEqual(returncode, 0, output)

    def test_larger_input_capacitance_beyond_limit_fails(self):
        new = self.views("heavier", capacitance=1.8)
        returncode, output = self.compare(new=new)
        self.assertEqual(returncode, 0, output)
        self.assertIn("compare_releases: SS input capacitance: 1 of 4 changed, largest increase +0.300 fF (+20.0%) "
                      "on sym_valid, largest decrease none", output)
        returncode, output = self.compare("--tolerance-ps", "5", new=new)
        self.assertEqual(returncode, 1, output)
        self.check_fails(output, "WORSE Liberty SS capacitance on sym_valid: 1.50 to 1.80 (+20.0%, limit +10%)")
        returncode, output = self.compare("--tolerance-ps", "5", new=self.views("slightly", capacitance=1.6))
        self.assertEqual(returncode, 0, output)

    def test_worse_output_budget_beyond_tolerance_fails(self):
        new = self.views("budget", sdc=lambda mode: sdc_text(mode, output_max=230.0 if mode == "func" else 241.38))
        returncode, output = self.compare("--tolerance-ps", "5", new=new)
        self.assertEqual(returncode, 1, output)
        self.check_fails(output, "WORSE SDC func SS set_output_delay clock clk max on dec_valid: 241.38 to 230.00 "
                                 "(-11.38 ps, tolerance 5 ps)")
        self.assertIn("SDC func FF set_output_delay max: 1 of 1 changed, largest increase none, "
                      "largest decrease -11.38 ps on dec_valid", output)

    def test_period_change_is_reported(self):
        new = self.views("period", sdc=lambda mode: sdc_text(mode).replace("-period 909", "-period 800"))
        returncode, output = self.compare(new=new)
        self.assertEqual(returncode, 0, output)
        self.assertIn("compare_releases: PASS same structure", output)
        self.assertIn("'create_clock -name clk -period 909 port:clk' became "
                      "'create_clock -name clk -period 800 port:clk'", output)
        self.assertIn("SDC: 2 other constraint lines changed in their numbers alone", output)

    def test_moved_clock_fails(self):
        new = self.views("moved_clock", sdc=lambda mode: sdc_text(mode).replace(
            "-period 909 [get_ports clk]", "-period 909 [get_ports sym_valid]"))
        returncode, output = self.compare(new=new)
        self.assertEqual(returncode, 1, output)
        self.check_fails(output, "'create_clock -name clk -period 909 port:clk' missing from the new SDC")

    def test_scan_length_change_is_reported(self):
        new = self.views("longer", scan=scan_data((12, 13)))
        returncode, output = self.compare(new=new)
        self.assertEqual(returncode, 0, output)
        self.assertIn("compare_releases:   scan chain 1: length 11 to 13, inverted to inverted", output)
        self.assertIn("1 changed in length or polarity", output)
        with open(self.table) as handle:
            self.assertRegex(handle.read(), r"1 +scan_in\[1\] +11 to 13 +inverted to inverted")

    def test_scan_chain_count_fails(self):
        new = self.views("fewer", scan=scan_data((23,)))
        returncode, output = self.compare(new=new)
        self.assertEqual(returncode, 1, output)
        self.check_fails(output, "scan: 2 chains became 1")

    def test_disagreeing_scan_views_fail(self):
        self.write(self.new, "small_block_scan.txt", scan_table(scan_data((12, 14))))
        returncode, output = self.compare()
        self.assertEqual(returncode, 1, output)
        self.assertIn("compare_releases: FAIL small_block_scan.json and small_block_scan.txt disagree", output)

        # Either description alone is read
        os.remove(os.path.join(self.new, "small_block_scan.json"))
        returncode, output = self.compare()
        self.assertEqual(returncode, 0, output)
        self.assertIn("scan chain 1: length 11 to 14", output)

    def test_unreadable_views_fail(self):
        os.remove(os.path.join(self.new, "small_block_shift_FF.sdc"))
        returncode, output = self.compare()
        self.assertEqual(returncode, 1, output)
        self.assertIn("compare_releases: FAIL cannot read", output)
        faults = {"small_block_SS.lib": (liberty_text().rstrip().rstrip("}"), "library group is not closed"),
                  "small_block_FF.lib": (liberty_text("FF").replace('index_2("2,12,40")', 'index_2("2,12")'),
                                         "9 values for a table of 6"),
                  "small_block_func_SS.sdc": (sdc_text("func") + "set_input_transition 20 [get_ports sym_vaild]\n",
                                              "get_ports sym_vaild matches no port"),
                  "small_block_shift_SS.sdc": (sdc_text("shift") + "report_checks\n",
                                               "cannot evaluate command report_checks")}
        for name, (text, message) in faults.items():
            folder = self.views(f"faulty_{name}")
            self.write(folder, name, text)
            returncode, output = self.compare(new=folder)
            self.assertEqual(returncode, 1, output)
            self.assertIn("compare_releases: FAIL", output)
            self.assertIn(message, output)

    @unittest.skipUnless(os.environ.get("REFERENCE_VIEWS"), "REFERENCE_VIEWS is not set")
    def test_real_views_against_themselves(self):
        views = os.environ["REFERENCE_VIEWS"]
        result = subprocess.run([sys.executable, SCRIPT, "--reference", views, "--new", views, "--table", self.table],
                                capture_output=True, text=True, timeout=600)
        output = result.stdout + result.stderr
        print("\n".join(line for line in output.splitlines() if "reading" not in line)[-1500:])
        self.assertEqual(result.returncode, 0, output)
        self.assertRegex(output, r"compare_releases: \d+ values compared, 0 changed")


if __name__ == "__main__":
    unittest.main(verbosity=2)
