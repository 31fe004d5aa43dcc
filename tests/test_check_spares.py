#!/usr/bin/env python3
"""Spare cell check on a small layout and on deliberate faults"""

import copy
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPT = os.path.join(ROOT, "scripts", "check_spares.py")
SCALE = 1000
ROW = 270

# Masters: width in DEF units, inputs, outputs
MASTERS = {
    "NAND2x1_ASAP7_75t_R": (324, ["A", "B"], ["Y"]),
    "NAND2x2_ASAP7_75t_R": (540, ["A", "B"], ["Y"]),
    "INVx1_ASAP7_75t_R": (216, ["A"], ["Y"]),
    "BUFx2_ASAP7_75t_R": (324, ["A"], ["Y"]),
    "SDFHx1_ASAP7_75t_R": (1350, ["CLK", "D", "SE", "SI"], ["QN"]),
    "ICGx1_ASAP7_75t_R": (972, ["CLK", "ENA", "SE"], ["GCLK"]),
    "TIELOx1_ASAP7_75t_R": (162, [], ["L"]),
    "TIEHIx1_ASAP7_75t_R": (162, [], ["H"]),
    "DECAPx2_ASAP7_75t_R": (432, [], []),
    "TAPCELL_ASAP7_75t_R": (108, [], []),
}

# Cluster members: role, master, row
MEMBERS = [
    ("flop", "SDFHx1_ASAP7_75t_R", 0),
    ("nand2", "NAND2x1_ASAP7_75t_R", 0),
    ("inv_0", "INVx1_ASAP7_75t_R", 0),
    ("inv_1", "INVx1_ASAP7_75t_R", 0),
    ("tielo", "TIELOx1_ASAP7_75t_R", 1),
    ("tiehi", "TIEHIx1_ASAP7_75t_R", 1),
]
GATE = ("icg", "ICGx1_ASAP7_75t_R", 1)
CLUSTERS = [("c00", 8000, 19440), ("c01", 33000, 19440), ("c02", 58000, 19440), ("c03", 83000, 19440)]
LOGIC = [("u1", 2000, 5400), ("u2", 20000, 35100), ("u3", 30000, 2700), ("u4", 45000, 21600),
         ("u5", 60000, 37800), ("u6", 75000, 8100), ("u7", 96000, 21600), ("u8", 105000, 16200)]
DIE = (150000, 40500)


def lef_text():
    macros = []
    for master, (width, inputs, outputs) in MASTERS.items():
        pins = [(pin, "INPUT", "CLOCK" if pin == "CLK" else "SIGNAL") for pin in inputs]
        pins += [(pin, "OUTPUT", "SIGNAL") for pin in outputs]
        pins += [("VDD", "INOUT", "POWER"), ("VSS", "INOUT", "GROUND")]
        body = "".join(f"  PIN {pin}\n    DIRECTION {direction} ;\n    USE {use} ;\n    PORT\n      LAYER M1 ;\n"
                       f"        RECT 0.05 0.05 0.07 0.2 ;\n    END\n  END {pin}\n" for pin, direction, use in pins)
        macros.append(f"MACRO {master}\n  CLASS CORE ;\n  ORIGIN 0 0 ;\n  SIZE {width / SCALE:.3f} BY 0.27 ;\n"
                      f"  SYMMETRY X Y ;\n  SITE asap7sc7p5t ;\n{body}END {master}\n\n")
    return "VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n" + "".join(macros) + "END LIBRARY\n"


def good_layout():
    """Components as name -> [master, status, x, y, orient], nets as name -> [(instance, pin)], and the record"""
    components, nets, record = {}, {}, []
    for index, (cluster, x0, y0) in enumerate(CLUSTERS):
        tie = f"spare_{cluster}_low"
        nets[tie] = []
        members = MEMBERS + ([GATE] if index == 0 else [])
        next_x = [x0, x0]
        for role, master, row in members:
            name = f"spare_{cluster}_{role}"
            orient = "N" if row == 0 else "FS"
            components[name] = [master, "FIXED", next_x[row], y0 + row * ROW, orient]
            record.append((cluster, name, master, next_x[row] / SCALE, (y0 + row * ROW) / SCALE, orient, tie))
            next_x[row] += MASTERS[master][0]
            nets[tie] += [(name, pin) for pin in MASTERS[master][1]]
            if role == "tielo":
                nets[tie].insert(0, (name, "L"))

    # Chain the logic cells between two ports
    previous = ("PIN", "data_in")
    for index, (name, x, y) in enumerate(LOGIC):
        components[name] = ["BUFx2_ASAP7_75t_R", "PLACED", x, y, "N"]
        nets[f"n{index}"] = [previous, (name, "A")]
        previous = (name, "Y")
    nets["n_out"] = [previous, ("PIN", "data_out")]

    # Fill, taps and a macro that no LEF given holds
    components["FILLER_0_1"] = ["DECAPx2_ASAP7_75t_R", "PLACED", 140000, 38880, "N"]
    components["TAP_0"] = ["TAPCELL_ASAP7_75t_R", "FIXED", 0, 0, "N"]
    components["u_store.u_macro"] = ["fakeram7_64x256", "FIXED", 120000, 2160, "N"]
    return {"components": components, "nets": nets, "record": record}


def def_text(layout):
    lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN small ;",
             f"UNITS DISTANCE MICRONS {SCALE} ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;",
             f"COMPONENTS {len(layout['components'])} ;"]

    # Spread the spares over two lines, as some writers do
    for name, (master, status, x, y, orient) in layout["components"].items():
        if name.startswith("spare_"):
            lines += [f"    - {name} {master}", f"      + SOURCE DIST + {status} ( {x} {y} ) {orient} ;"]
        elif master.startswith("fake"):
            lines.append(f"    - {name} {master} + {status} ( {x} {y} ) {orient} + HALO 1080 1080 1080 1080 ;")
        else:
            lines.append(f"    - {name} {master} + SOURCE DIST + {status} ( {x} {y} ) {orient} ;")
    lines += ["END COMPONENTS", "PINS 2 ;",
              "    - data_in + NET n0 + DIRECTION INPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 0 20000 ) N ;",
              "    - data_out + NET n_out + DIRECTION OUTPUT + USE SIGNAL",
              "      + PORT + LAYER M4 ( -12 -12 ) ( 12 12 ) + PLACED ( 150000 20000 ) N ;",
              "END PINS", f"NETS {len(layout['nets'])} ;"]

    # Put three connections a line and route the logic nets
    for name, connections in layout["nets"].items():
        texts = [f"( {instance} {pin} )" for instance, pin in connections]
        lines.append(f"    - {name} " + " ".join(texts[:3]))
        lines += ["      " + " ".join(texts[start:start + 3]) for start in range(3, len(texts), 3)]
        if name.startswith("n"):
            lines += ["      + USE SIGNAL", "      + ROUTED M2 ( 1000 2000 ) ( * 3000 ) VIA12",
                      "      NEW M3 ( 1000 3000 ) ( 4000 * ) ;"]
        else:
            lines[-1] += " + USE SIGNAL ;"
    lines += ["END NETS", "END DESIGN"]
    return "\n".join(lines) + "\n"


def record_text(layout):
    rows = ["cluster\tinstance\tmaster\tx_um\ty_um\torient\ttie_net"]
    rows += ["\t".join([cluster, name, master, f"{x:.3f}", f"{y:.3f}", orient, tie])
             for cluster, name, master, x, y, orient, tie in layout["record"]]
    return "\n".join(rows) + "\n"


def centre(layout, name):
    master, _, x, y, _ = layout["components"][name]
    return (x + MASTERS[master][0] / 2) / SCALE, (y + ROW / 2) / SCALE


def brute_force_reach(layout, spent=()):
    """Largest distance from a logic cell to its nearest cluster, member by member"""
    clusters = {}
    for cluster, name, *_ in layout["record"]:
        if cluster not in spent:
            clusters.setdefault(cluster, []).append(centre(layout, name))
    worst = 0.0
    for name in layout["components"]:
        if not re.match(r"^u\d$", name):
            continue
        x, y = centre(layout, name)
        worst = max(worst, min(max(abs(x - mx) + abs(y - my) for mx, my in members) for members in clusters.values()))
    return worst


# Cells of the register block, above c01 and c02, and of the reset synchronizer, above c00
BLOCK = [("u_axi_regs.s_axi_rdata\\[0\\]$_DFF_P_", "SDFHx1_ASAP7_75t_R", 40000, 29700),
         ("u_axi_regs.write_error$_DFFE_PP_", "SDFHx1_ASAP7_75t_R", 44000, 27000),
         ("u_axi_regs.u_read_gate.u_cell", "NAND2x1_ASAP7_75t_R", 47000, 35100)]
OTHER_BLOCK = [("u_axi_reset_sync.sync_q$_DFF_P_", "SDFHx1_ASAP7_75t_R", 10000, 24300)]


def with_block(layout, cells=BLOCK + OTHER_BLOCK):
    layout = copy.deepcopy(layout)
    for name, master, x, y in cells:
        layout["components"][name] = [master, "PLACED", x, y, "N"]
    return layout


def brute_force_near(layout, prefix, distance, used=()):
    """Spare flops and gates within the distance of a block cell, spare by spare"""
    block = [centre(layout, name) for name in layout["components"] if name.replace("\\", "").startswith(prefix)]
    flops = gates = 0
    for _, name, master, *_ in layout["record"]:
        if name in used or master.startswith(("ICG", "TIE")):
            continue
        x, y = centre(layout, name)
        if min(abs(x - block_x) + abs(y - block_y) for block_x, block_y in block) <= distance:
            if master.startswith(("SDF", "DFF")):
                flops += 1
            else:
                gates += 1
    return flops, gates


# Spares that a small fix uses: instance, role, pin -> net
FIX = [("spare_c01_nand2", "STATUS DROPPED flag", {"A": "n3", "B": "n4", "Y": "eco_flag[0]"}),
       ("spare_c01_flop", "STATUS DROPPED register", {"CLK": "n1", "D": "eco_flag[0]", "SE": "tie", "SI": "tie",
                                                      "QN": "eco_status"})]


def escape(net):
    return re.sub(r"([\[\]])", r"\\\1", net)


def fix_rows(layout, fix):
    masters = {name: (cluster, master) for cluster, name, master, *_ in layout["record"]}
    return [(masters[name][0], name, masters[name][1], role, pin, net) for name, role, pins in fix
            for pin, net in pins.items()]


def fix_text(rows):
    lines = ["cluster\tinstance\tmaster\trole\tpin\tnet"] + ["\t".join(row) for row in rows]
    return "\n".join(lines) + "\n"


def apply_fix(layout, fix):
    """Copy of a layout with the used spares' pins moved from their tie nets to the nets of the fix"""
    layout = copy.deepcopy(layout)
    nets = layout["nets"]
    for name, _, pins in fix:
        tie = f"spare_{name.split('_')[1]}_low"
        for pin, net in pins.items():
            if (name, pin) in nets[tie]:
                nets[tie].remove((name, pin))
            if net == "tie":
                nets[tie].append((name, pin))
            elif net != "-":
                nets.setdefault(escape(net), []).append((name, pin))
    return layout


def run(*arguments, label=None):
    result = subprocess.run([sys.executable, SCRIPT, *arguments], capture_output=True, text=True, timeout=900)
    output = result.stdout + result.stderr
    print(f"check_spares {label or os.path.basename(arguments[0])}: exit {result.returncode}")
    return result.returncode, output


def failures_of(output):
    return [line.strip()[5:] for line in output.splitlines() if line.startswith("  FAIL ")]


class SmallLayout(unittest.TestCase):
    def setUp(self):
        self.folder = tempfile.mkdtemp(prefix="check_spares_")
        self.addCleanup(shutil.rmtree, self.folder)
        self.lef = self.write("cells.lef", lef_text())
        self.layout = good_layout()

    def write(self, name, text):
        path = os.path.join(self.folder, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    def check(self, layout, case, *options, record=None):
        def_file = self.write(f"{case}.def", def_text(layout))
        record = record or self.write(f"{case}.tsv", record_text(self.layout))
        return run(def_file, "--record", record, "--lef", self.lef, *options, label=case)

    def check_fails(self, layout, case, *texts, options=()):
        returncode, output = self.check(layout, case, *options)
        self.assertEqual(returncode, 1, output)
        self.assertIn("check_spares: FAIL", output)
        failures = failures_of(output)
        print("\n".join(f"  {line}" for line in failures))
        for text in texts:
            self.assertTrue(any(text in line for line in failures), f"no failure naming '{text}':\n{output}")
        return failures

    def test_good_layout_passes(self):
        chains = self.write("chains.tsv", "chain\tposition\tinstance\tcell\tclock\tinverts\n"
                                          "0\t0\tu1\tSDFHx1_ASAP7_75t_R\tclk\t1\n")
        figures = os.path.join(self.folder, "figures.json")
        returncode, output = self.check(self.layout, "good", "--chains", chains, "--json", figures)
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: PASS", output)
        self.assertRegex(output, r"c00 +9\.05 +19\.71 +7/7 +yes +yes")
        self.assertRegex(output, r"c01 +\d+\.\d\d +19\.71 +6/6 +no +yes")
        self.assertIn("4 of 4 clusters complete, 1 with a clock gate (at least 1)", output)
        self.assertIn("25 spares among 33 placed standard cells", output)
        reach = float(re.search(r"check_spares: reach ([\d.]+) um", output).group(1))
        self.assertAlmostEqual(reach, brute_force_reach(self.layout), places=2)
        print(f"  reach {reach:.2f} um, as member by member")

    def test_cluster_removed_fails(self):
        layout = copy.deepcopy(self.layout)
        for name in [name for name in layout["components"] if name.startswith("spare_c01_")]:
            del layout["components"][name]
        layout["nets"] = {net: [pin for pin in pins if not pin[0].startswith("spare_c01_")]
                          for net, pins in layout["nets"].items()}
        self.check_fails(layout, "removed", "spare_c01_nand2 (c01) missing from the DEF",
                         "cluster c01 incomplete (6 missing of 6 members)", "tie net spare_c01_low not driven")

    def test_spare_resized_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["components"]["spare_c02_nand2"][0] = "NAND2x2_ASAP7_75t_R"
        self.check_fails(layout, "resized", "spare_c02_nand2 is NAND2x2_ASAP7_75t_R, recorded NAND2x1_ASAP7_75t_R",
                         "cluster c02 incomplete (1 faulty of 6 members)")

    def test_spare_moved_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["components"]["spare_c03_inv_1"][2] += 216
        self.check_fails(layout, "moved", "spare_c03_inv_1 at (85.106, 19.440), recorded (84.890, 19.440)",
                         "cluster c03 incomplete")

    def test_spare_flipped_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["components"]["spare_c03_tiehi"][4] = "N"
        self.check_fails(layout, "flipped", "spare_c03_tiehi oriented N, recorded FS")

    def test_spare_released_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["components"]["spare_c01_inv_0"][1] = "PLACED"
        self.check_fails(layout, "released", "spare_c01_inv_0 is PLACED, not FIXED")

    def test_input_on_logic_net_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["nets"]["spare_c00_low"].remove(("spare_c00_nand2", "B"))
        layout["nets"]["n3"].append(("spare_c00_nand2", "B"))
        self.check_fails(layout, "input", "spare_c00_nand2 input B on net n3, not on spare_c00_low")

    def test_output_driving_logic_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["nets"]["n4"].remove(("u5", "A"))
        layout["nets"]["eco_fix"] = [("spare_c02_inv_0", "Y"), ("u5", "A")]
        self.check_fails(layout, "output", "spare_c02_inv_0 output Y drives net eco_fix (u5 A)")

    def test_output_to_port_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["nets"]["spare_flop_out"] = [("spare_c01_flop", "QN"), ("PIN", "data_out")]
        self.check_fails(layout, "port", "spare_c01_flop output QN drives net spare_flop_out (port data_out)")

    def test_tie_net_with_logic_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["nets"]["n6"].remove(("u7", "A"))
        layout["nets"]["spare_c03_low"].append(("u7", "A"))
        self.check_fails(layout, "tie", "tie net spare_c03_low also carries u7 A", "cluster c03 incomplete")

    def test_open_output_passes(self):
        layout = copy.deepcopy(self.layout)
        layout["nets"]["spare_open"] = [("spare_c01_nand2", "Y")]
        returncode, output = self.check(layout, "open")
        self.assertEqual(returncode, 0, output)

    def test_cell_beyond_reach_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["components"]["u8"][2] = 140000
        self.check_fails(layout, "reach", f"reach {brute_force_reach(layout):.2f} um from u8 to cluster c03 above the "
                                          "limit of 30 um (1 logic cells beyond)")

    def test_reach_to_farthest_member_fails(self):
        # The cell is 29.5 um from the cluster's centre, but its tie-low cell is 30.59 um away
        layout = copy.deepcopy(self.layout)
        layout["components"]["u8"][2] = 110000
        self.check_fails(layout, "farthest", "reach 30.59 um from u8 to cluster c03 above the limit of 30 um")

    def test_spare_on_chain_fails(self):
        chains = self.write("chains.tsv", "chain\tposition\tinstance\tcell\tclock\tinverts\n"
                                          "0\t0\tu1\tSDFHx1_ASAP7_75t_R\tclk\t1\n"
                                          "0\t1\tspare_c00_flop\tSDFHx1_ASAP7_75t_R\tclk\t1\n")
        self.check_fails(self.layout, "chain", "spare_c00_flop is on scan chain 0", options=("--chains", chains))

    def test_too_few_clock_gates_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["components"]["spare_c00_icg"][0] = "INVx1_ASAP7_75t_R"
        self.check_fails(layout, "gates", "0 of 4 clusters hold a clock gate, at least 1 needed")

    def test_unknown_master_fails(self):
        layout = copy.deepcopy(self.layout)
        layout["components"]["u3"][0] = "XOR2x1_ASAP7_75t_R"
        self.check_fails(layout, "master", "no LEF view of XOR2x1_ASAP7_75t_R (1 cells)")

    def test_unreadable_lines_fail(self):
        good = def_text(self.layout)
        record = self.write("garbled.tsv", record_text(self.layout))
        cases = [(good.replace("      NEW M3", "      ( u9 A\n      NEW M3", 1), "wiring line not understood: '( u9 A'"),
                 (good.replace("PLACED ( 2000 5400 ) N", "PLACED ( 2000 ) N", 1), "placement of u1 not understood"),
                 (good.replace("( u2 A )", "( u2 A", 1), "connection not understood: '( u2 A'")]
        for number, (text, message) in enumerate(cases):
            self.assertNotEqual(text, good)
            def_file = self.write(f"garbled_{number}.def", text)
            returncode, output = run(def_file, "--record", record, "--lef", self.lef, label=f"garbled_{number}")
            self.assertEqual(returncode, 1, output)
            self.assertRegex(output, rf"FAIL DEF .*garbled_{number}.def: line \d+: {re.escape(message)}")
            print(f"  {failures_of(output)[0]}")

    def test_missing_inputs_fail(self):
        def_file = self.write("good.def", def_text(self.layout))
        empty = self.write("empty.tsv", "")
        header = self.write("header.tsv", "cluster\tinstance\tmaster\tx_um\ty_um\torient\ttie_net\n")
        for record, text in [(os.path.join(self.folder, "none.tsv"), "none.tsv missing or empty"),
                             (empty, "empty.tsv missing or empty"), (header, "lists no spare cells")]:
            returncode, output = run(def_file, "--record", record, "--lef", self.lef,
                                     label=os.path.basename(record))
            self.assertEqual(returncode, 1, output)
            self.assertIn(text, output)
        returncode, output = run(os.path.join(self.folder, "none.def"), "--record", header, "--lef", self.lef,
                                 label="none.def")
        self.assertEqual(returncode, 1, output)
        self.assertIn("none.def missing or empty", output)


    def fixed(self, fix=FIX):
        """The small layout after the fix, with u8 fed by the new register"""
        layout = apply_fix(self.layout, fix)
        layout["nets"]["n7"].remove(("u8", "A"))
        layout["nets"]["eco_status"].append(("u8", "A"))
        return layout

    def check_fix(self, layout, case, *options, rows=None):
        fix = self.write(f"{case}_fix.tsv", fix_text(rows if rows is not None else fix_rows(self.layout, FIX)))
        return self.check(layout, case, "--fix", fix, *options)

    def check_fix_fails(self, layout, case, *texts, options=(), rows=None):
        returncode, output = self.check_fix(layout, case, *options, rows=rows)
        self.assertEqual(returncode, 1, output)
        failures = failures_of(output)
        print("\n".join(f"  {line}" for line in failures))
        for text in texts:
            self.assertTrue(any(text in line for line in failures), f"no failure naming '{text}':\n{output}")
        return failures

    def test_fix_passes(self):
        chains = self.write("chains.tsv", "chain\tposition\tinstance\tcell\tclock\tinverts\n"
                                          "0\t0\tu1\tSDFHx1_ASAP7_75t_R\tclk\t1\n")
        figures_file = os.path.join(self.folder, "figures.json")
        layout = self.fixed()
        self.assertIn("eco_flag\\[0\\]", def_text(layout))
        returncode, output = self.check_fix(layout, "fix", "--chains", chains, "--json", figures_file)
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: PASS", output)
        self.assertRegex(output, r"NAND2x1_ASAP7_75t_R +4 +1 +3\n")
        self.assertRegex(output, r"SDFHx1_ASAP7_75t_R +4 +1 +3\n")
        self.assertRegex(output, r"total +25 +2 +23\n")
        self.assertRegex(output, r"c01 +spare_c01_flop +SDFHx1_ASAP7_75t_R +STATUS DROPPED register\n")
        self.assertRegex(output, r"c01 +spare_c01_nand2 +NAND2x1_ASAP7_75t_R +STATUS DROPPED flag\n")
        self.assertIn("3 of 4 clusters complete and unused", output)
        self.assertIn("reach left reported, not judged", output)
        self.assertNotRegex(output, r"check_spares: reach \d")

        # Compare the reach left with the member by member figure
        reach = float(re.search(r"check_spares: reach left ([\d.]+) um over the 3 complete clusters left", output)
                      .group(1))
        expected = brute_force_reach(layout, spent={"c01"})
        self.assertAlmostEqual(reach, expected, places=2)
        self.assertGreater(reach, 30.0)
        print(f"  reach left {reach:.2f} um, as member by member, above 30 um and passed")

        # Check the figures
        with open(figures_file) as handle:
            figures = json.load(handle)
        self.assertTrue(figures["passed"])
        self.assertEqual(figures["spares_used"], 2)
        self.assertEqual([(entry["cluster"], entry["instance"], entry["role"]) for entry in figures["used"]],
                         [("c01", "spare_c01_flop", "STATUS DROPPED register"),
                          ("c01", "spare_c01_nand2", "STATUS DROPPED flag")])
        self.assertEqual(figures["census_left"]["SDFHx1_ASAP7_75t_R"], 3)
        self.assertEqual(figures["complete_left"], 3)
        self.assertEqual(figures["complete"], 4)
        self.assertAlmostEqual(figures["reach_left"]["distance_um"], expected, places=2)
        self.assertFalse(figures["reach_left_judged"])
        self.assertEqual(figures["reach_left_limit_um"], 30.0)
        self.assertGreater(figures["cells_beyond_reach_left"], 0)
        self.assertIsNone(figures["reach"])
        self.assertEqual([entry["used"] for entry in figures["table"]], [0, 2, 0, 0])

    def test_fix_reach_left_limit(self):
        layout = self.fixed()
        reach = brute_force_reach(layout, spent={"c01"})
        failures = self.check_fix_fails(layout, "left_short", f"reach left {reach:.2f} um from",
                                        options=("--reach-left-limit", "30"))
        self.assertEqual(len(failures), 1)
        returncode, output = self.check_fix(layout, "left_long", "--reach-left-limit", f"{reach + 1:.2f}")
        self.assertEqual(returncode, 0, output)
        self.assertIn(f"reach left judged against {reach + 1:.2f} um", output)
        returncode, output = self.check(self.layout, "left_alone", "--reach-left-limit", "30")
        self.assertNotEqual(returncode, 0, output)
        self.assertIn("--reach-left-limit needs --fix", output)

    def test_fix_spare_outside_connected_fails(self):
        layout = self.fixed()
        layout["nets"]["n4"].remove(("u5", "A"))
        layout["nets"]["eco_extra"] = [("spare_c02_inv_0", "Y"), ("u5", "A")]
        self.check_fix_fails(layout, "outside", "spare_c02_inv_0 output Y drives net eco_extra (u5 A)",
                             "cluster c02 incomplete (1 faulty of 6 members)")

    def test_fix_pin_on_wrong_net_fails(self):
        layout = self.fixed()
        layout["nets"]["n4"].remove(("spare_c01_nand2", "B"))
        layout["nets"]["n5"].append(("spare_c01_nand2", "B"))
        self.check_fix_fails(layout, "wrong_net", "spare_c01_nand2 input B on net n5, fix record gives n4")

    def test_fix_used_spare_moved_fails(self):
        layout = self.fixed()
        layout["components"]["spare_c01_nand2"][2] += 216
        self.check_fix_fails(layout, "used_moved", "spare_c01_nand2 at (34.566, 19.440), recorded (34.350, 19.440)")

    def test_fix_used_spare_resized_fails(self):
        layout = self.fixed()
        layout["components"]["spare_c01_nand2"][0] = "NAND2x2_ASAP7_75t_R"
        self.check_fix_fails(layout, "used_resized",
                             "spare_c01_nand2 is NAND2x2_ASAP7_75t_R, recorded NAND2x1_ASAP7_75t_R")

    def test_fix_missing_pin_row_fails(self):
        rows = [row for row in fix_rows(self.layout, FIX) if (row[1], row[4]) != ("spare_c01_flop", "SI")]
        self.assertEqual(len(rows), 7)
        failures = self.check_fix_fails(self.fixed(), "no_row", "fix record gives no row for spare_c01_flop pin SI",
                                        rows=rows)
        self.assertEqual(len(failures), 1)

    def test_fix_bad_rows_fail(self):
        rows = fix_rows(self.layout, FIX)
        rows += [("c05", "spare_c05_nand2", "NAND2x1_ASAP7_75t_R", "STATUS flag", "A", "n2"),
                 ("c01", "spare_c01_flop", "SDFHx1_ASAP7_75t_R", "STATUS DROPPED register", "Q", "-"),
                 ("c01", "spare_c01_flop", "SDFHx1_ASAP7_75t_R", "STATUS DROPPED register", "VDD", "-"),
                 ("c01", "spare_c01_nand2", "NAND2x1_ASAP7_75t_R", "STATUS DROPPED flag", "A", "n3"),
                 ("c01", "spare_c01_inv_0", "INVx2_ASAP7_75t_R", "STATUS flag", "A", "n3"),
                 ("c01", "spare_c01_inv_1", "INVx1_ASAP7_75t_R", "STATUS flag", "A", "eco_flag\\[0\\]")]
        failures = self.check_fix_fails(
            self.fixed(), "bad_rows", "spare_c05_nand2 is not in the spare record", "SDFHx1_ASAP7_75t_R has no pin Q",
            "spare_c01_flop pin VDD is a supply pin", "spare_c01_nand2 pin A given again",
            "spare_c01_inv_0 given as INVx2_ASAP7_75t_R in c01, recorded as INVx1_ASAP7_75t_R in c01",
            "net 'eco_flag\\[0\\]' of spare_c01_inv_1 A is not a name without DEF escapes",
            "fix record gives no row for spare_c01_inv_1 pin Y", rows=rows)
        self.assertFalse(any("no row for spare_c01_inv_1 pin A" in line for line in failures))

    def test_fix_output_driving_nothing_fails(self):
        layout = apply_fix(self.layout, FIX)
        self.check_fix_fails(layout, "drives_nothing",
                             "spare_c01_flop output QN is alone on net eco_status, so it drives nothing")

    def test_fix_output_with_second_driver_fails(self):
        layout = self.fixed()
        layout["nets"]["n7"].remove(("u7", "Y"))
        layout["nets"]["eco_status"].append(("u7", "Y"))
        self.check_fix_fails(layout, "second_driver", "spare_c01_flop output QN on net eco_status with another "
                                                      "driver, u7 Y")

    def test_fix_used_flop_on_chain(self):
        chains = self.write("chains.tsv", "chain\tposition\tinstance\tcell\tclock\tinverts\n"
                                          "0\t0\tu1\tSDFHx1_ASAP7_75t_R\tclk\t1\n"
                                          "0\t1\tspare_c01_flop\tSDFHx1_ASAP7_75t_R\tclk\t1\n")
        layout = self.fixed()
        returncode, output = self.check_fix(layout, "used_chain", "--chains", chains)
        self.assertEqual(returncode, 0, output)
        self.assertIn("spare_c01_flop on scan chain 0, used by the fix as STATUS DROPPED register", output)

        # Leave the flop out of the fix record
        rows = fix_rows(self.layout, FIX[:1])
        self.check_fix_fails(layout, "unlisted_chain", "spare_c01_flop is on scan chain 0",
                             "spare_c01_flop output QN drives net eco_status (u8 A)", options=("--chains", chains),
                             rows=rows)

    def test_fix_unused_flop_on_chain_fails(self):
        chains = self.write("chains.tsv", "chain\tposition\tinstance\tcell\tclock\tinverts\n"
                                          "0\t0\tspare_c00_flop\tSDFHx1_ASAP7_75t_R\tclk\t1\n")
        failures = self.check_fix_fails(self.fixed(), "unused_chain", "spare_c00_flop is on scan chain 0",
                                        options=("--chains", chains))
        self.assertEqual(len(failures), 1)

    def test_fix_tie_and_open_pins_pass(self):
        fix = [("spare_c01_nand2", "STATUS DROPPED flag", {"A": "n3", "B": "tie", "Y": "eco_flag[0]"}),
               FIX[1], ("spare_c01_inv_1", "STATUS inverter, held", {"A": "tie", "Y": "-"})]
        layout = self.fixed(fix)
        layout["nets"]["spare_open"] = [("spare_c01_inv_1", "Y")]
        self.assertIn(("spare_c01_nand2", "B"), layout["nets"]["spare_c01_low"])
        returncode, output = self.check_fix(layout, "tie_listed", rows=fix_rows(self.layout, fix))
        self.assertEqual(returncode, 0, output)
        self.assertIn("3 of 4 clusters complete and unused", output)
        self.assertRegex(output, r"c01 +spare_c01_inv_1 +INVx1_ASAP7_75t_R +STATUS inverter, held\n")

        # Keep the input tied when the fix record gives it a net
        self.check_fix_fails(layout, "tie_unlisted",
                             "spare_c01_nand2 input B on net spare_c01_low, fix record gives n4",
                             "tie net spare_c01_low also carries spare_c01_nand2 B")

        # Leave an input open that the fix record ties
        layout["nets"]["spare_c01_low"].remove(("spare_c01_inv_1", "A"))
        self.check_fix_fails(layout, "tie_open", "spare_c01_inv_1 input A open, fix record ties it to spare_c01_low",
                             rows=fix_rows(self.layout, fix))

    def test_fix_missing_record_fails(self):
        returncode, output = self.check(self.fixed(), "fix_none", "--fix", os.path.join(self.folder, "none.tsv"))
        self.assertEqual(returncode, 1, output)
        self.assertIn("none.tsv missing or empty", output)
        returncode, output = self.check_fix(self.fixed(), "fix_header", rows=[])
        self.assertEqual(returncode, 1, output)
        self.assertIn("lists no spare pins", output)

    def near(self, flops, gates, *options, block="u_axi_regs.", distance="40"):
        return ("--near-block", block, "--near-distance", distance, "--near-flops", str(flops), "--near-gates",
                str(gates), *options)

    def test_near_block_passes(self):
        layout = with_block(self.layout)
        self.assertEqual(brute_force_near(layout, "u_axi_regs.", 40), (2, 6))
        figures_file = os.path.join(self.folder, "figures.json")
        returncode, output = self.check(layout, "near", *self.near(2, 6, "--json", figures_file))
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: 3 placed cells of block u_axi_regs., spares within 40 um by cluster", output)
        self.assertIn("2 spare flops (at least 2) and 6 spare gates (at least 6) within 40 um of block u_axi_regs., "
                      "from 2 clusters", output)
        self.assertRegex(output, r"\n  c01 +1 +3 +[\d.]+\n  c02 +1 +3 +[\d.]+\n")
        with open(figures_file) as handle:
            near = json.load(handle)["near_block"]
        self.assertEqual((near["block_cells"], near["flops"], near["gates"]), (3, 2, 6))
        self.assertEqual([entry["cluster"] for entry in near["clusters"]], ["c01", "c02"])
        self.assertFalse(near["unused_only"])
        print(f"  {near['flops']} flops and {near['gates']} gates from {len(near['clusters'])} clusters")

    def test_near_block_counts_as_brute_force(self):
        layout = with_block(self.layout)
        figures_file = os.path.join(self.folder, "figures.json")
        # Cut through clusters, so that some of their members count and others do not
        for prefix, distance in [("u_axi_regs.", 3.5), ("u_axi_regs.", 16.3), ("u_axi_regs.", 17),
                                 ("u_axi_regs.", 22), ("u_axi_regs.", 41.2), ("u_axi_regs.", 60.5),
                                 ("u_axi_regs.s_axi_rdata[0]", 40), ("u_axi_reset_sync.", 15)]:
            options = self.near(0, 0, "--json", figures_file, block=prefix, distance=f"{distance:g}")
            returncode, output = self.check(layout, f"near_{distance:g}", *options)
            self.assertEqual(returncode, 0, output)
            with open(figures_file) as handle:
                near = json.load(handle)["near_block"]
            expected = brute_force_near(layout, prefix, distance)
            self.assertEqual((near["flops"], near["gates"]), expected, output)
            print(f"  {prefix} within {distance:g} um: {expected[0]} flops, {expected[1]} gates, as spare by spare")
        self.assertEqual(near["block_cells"], 1)

    def test_near_block_too_few_flops_fails(self):
        failures = self.check_fails(with_block(self.layout), "near_flops",
                                    "2 spare flops within 40 um of block u_axi_regs. (c01, c02), at least 3 needed",
                                    options=self.near(3, 6))
        self.assertEqual(len(failures), 1)

    def test_near_block_too_few_gates_fails(self):
        failures = self.check_fails(with_block(self.layout), "near_gates",
                                    "6 spare gates within 40 um of block u_axi_regs. (c01, c02), at least 7 needed",
                                    options=self.near(2, 7))
        self.assertEqual(len(failures), 1)

    def test_near_block_without_cells_fails(self):
        layout = with_block(self.layout, OTHER_BLOCK)
        failures = self.check_fails(layout, "near_none", "no placed standard cell's name starts with u_axi_regs.",
                                    options=self.near(0, 0))
        self.assertEqual(len(failures), 1)

    def test_near_block_options_go_together(self):
        returncode, output = self.check(with_block(self.layout), "near_alone", "--near-block", "u_axi_regs.",
                                        "--near-distance", "40", "--near-flops", "2")
        self.assertNotIn(returncode, (0, 1), output)
        self.assertIn("--near-block, --near-distance, --near-flops and --near-gates go together", output)
        returncode, output = self.check(self.layout, "near_unjudged")
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: spares near a block not judged (no --near-block)", output)

    def test_near_block_after_fix(self):
        layout = with_block(self.fixed())
        used = {name for name, _, _ in FIX}
        self.assertEqual(brute_force_near(layout, "u_axi_regs.", 40, used), (1, 5))
        returncode, output = self.check_fix(layout, "near_fix", *self.near(1, 5))
        self.assertEqual(returncode, 0, output)
        self.assertIn("1 unused spare flops (at least 1) and 5 unused spare gates (at least 5) within 40 um", output)
        self.assertRegex(output, r"\n  c01 +0 +2 +[\d.]+\n  c02 +1 +3 +[\d.]+\n")

        # Ask for the counts that hold before the fix
        failures = self.check_fix_fails(
            layout, "near_fix_short",
            "1 unused spare flops within 40 um of block u_axi_regs. (c01, c02), at least 2 needed",
            "5 unused spare gates within 40 um of block u_axi_regs. (c01, c02), at least 6 needed",
            options=self.near(2, 6))
        self.assertEqual(len(failures), 2)

    def test_spare_share(self):
        returncode, output = self.check(self.layout, "share_unjudged")
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: spare share reported, not judged (no --max-share)", output)
        figures_file = os.path.join(self.folder, "figures.json")
        returncode, output = self.check(self.layout, "share_within", "--max-share", "76", "--json", figures_file)
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: spare share 75.758 % of cells, within the limit of 76 %", output)
        with open(figures_file) as handle:
            figures = json.load(handle)
        self.assertEqual((figures["spare_share_percent"], figures["share_limit_percent"]), (75.758, 76))
        failures = self.check_fails(self.layout, "share_above", "spare share 75.758 % of placed standard cells "
                                                                "(25 of 33) above the limit of 75.7 %",
                                    options=("--max-share", "75.7"))
        self.assertEqual(len(failures), 1)

    def test_placed_cells(self):
        returncode, output = self.check(self.layout, "placed_unjudged")
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: placed standard cells reported, not judged (no --max-placed)", output)
        returncode, output = self.check(self.layout, "placed_within", "--max-placed", "33")
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: 33 placed standard cells, within the limit of 33", output)
        failures = self.check_fails(self.layout, "placed_above", "33 placed standard cells above the limit of 32",
                                    options=("--max-placed", "32"))
        self.assertEqual(len(failures), 1)



def other_drive(master, masters):
    """Another drive of the same function with the same pins, such as NAND2x2 for NAND2x1"""
    match = re.match(r"^(\w+?)x(\w+?)(_ASAP7\w*)$", master)
    if not match:
        return None
    for other in sorted(masters):
        found = re.match(r"^(\w+?)x(\w+?)(_ASAP7\w*)$", other)
        if found and found.group(1, 3) == match.group(1, 3) and other != master \
                and masters[other] == masters[master]:
            return other
    return None


def lef_pins(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            masters[match.group(1)] = sorted(re.findall(r"^\s*PIN (\S+)", match.group(2), re.M))
    return masters


class RealLayout(unittest.TestCase):
    def setUp(self):
        missing = [name for name in ("SPARE_RECORD", "SPARE_LEFS", "SPARE_WORK") if not os.environ.get(name)]
        self.assertFalse(missing, f"SPARE_DEF is set, but not {', '.join(missing)}")
        self.def_file = os.environ["SPARE_DEF"]
        self.record = os.environ["SPARE_RECORD"]
        self.lefs = os.environ["SPARE_LEFS"].split()
        self.work = os.environ["SPARE_WORK"]
        os.makedirs(self.work, exist_ok=True)
        with open(self.record) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            self.rows = [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]
        self.assertTrue(self.rows, f"{self.record} lists no spare cells")

        # Take the fix record if one is named, and fail if it is missing
        self.fix = os.environ.get("SPARE_FIX") or None
        self.options = []
        self.fix_rows = []
        if self.fix:
            self.assertTrue(os.path.isfile(self.fix), f"SPARE_FIX names {self.fix}, which is missing")
            with open(self.fix) as handle:
                self.fix_header = handle.readline().rstrip("\n").split("\t")
                self.fix_rows = [line.rstrip("\n").split("\t") for line in handle if line.strip()]
            self.assertTrue(self.fix_rows, f"{self.fix} lists no spare pins")
            self.options = ["--fix", self.fix]

    def faulty_copy(self, name, drop=None, swap=None):
        """Copy the DEF without one cluster's cells and pins, or with one spare's master swapped"""
        path = os.path.join(self.work, name)
        section, dropping = None, False
        connection = re.compile(r"\(\s*" + re.escape(drop) + r"\S+\s+\S+\s*\)\s*") if drop else None
        removed = changed = 0
        with open(self.def_file) as source, open(path + ".body", "w") as target:
            for line in source:
                words = line.split()
                if words[:1] in (["COMPONENTS"], ["NETS"]):
                    section = words[0]
                elif words[:1] == ["END"]:
                    section = None
                elif section == "COMPONENTS":
                    if words[:1] == ["-"]:
                        dropping = bool(drop) and words[1].startswith(drop)
                        removed += dropping
                        if swap and words[1] == swap[0]:
                            self.assertEqual(words[2], swap[1])
                            line = line.replace(f" {swap[1]}", f" {swap[2]}", 1)
                            changed += 1
                    if dropping:
                        dropping = ";" not in words
                        continue
                elif section == "NETS" and connection:
                    line = connection.sub("", line)
                target.write(line)

        # Correct the component count
        with open(path + ".body") as source, open(path, "w") as target:
            for line in source:
                if line.startswith("COMPONENTS "):
                    line = f"COMPONENTS {int(line.split()[1]) - removed} ;\n"
                target.write(line)
        os.remove(path + ".body")
        print(f"  wrote {path}: {removed} components removed, {changed} masters changed")
        return path

    def test_real_layout_and_faults(self):
        returncode, output = run(self.def_file, "--record", self.record, "--lef", *self.lefs, *self.options,
                                 label="real")
        print("\n".join(line for line in output.splitlines() if "reach" in line or "check_spares: PASS" in line
                        or line.startswith("  FAIL")))
        self.assertEqual(returncode, 0, output)
        self.assertIn("check_spares: PASS", output)

        # Remove the first cluster that the fix leaves unused
        spent = {row[self.fix_header.index("cluster")] for row in self.fix_rows} if self.fix else set()
        cluster = sorted({row["cluster"] for row in self.rows} - spent)[0]
        members = sum(row["cluster"] == cluster for row in self.rows)
        removed = self.faulty_copy(f"removed_{cluster}.def", drop=f"spare_{cluster}_")
        returncode, output = run(removed, "--record", self.record, "--lef", *self.lefs, *self.options,
                                 label=f"removed_{cluster}")
        failures = failures_of(output)
        print("\n".join(f"  {line}" for line in failures[:4] + failures[-3:]))
        self.assertEqual(returncode, 1, output)
        self.assertIn(f"cluster {cluster} incomplete ({members} missing of {members} members)", failures)

        # Change one spare to another drive
        masters = lef_pins(self.lefs)
        row = next((row for row in self.rows if other_drive(row["master"], masters)), None)
        self.assertIsNotNone(row, "no recorded master has another drive in the LEFs")
        other = other_drive(row["master"], masters)
        resized = self.faulty_copy("resized.def", swap=(row["instance"], row["master"], other))
        returncode, output = run(resized, "--record", self.record, "--lef", *self.lefs, *self.options,
                                 label="resized")
        failures = failures_of(output)
        print("\n".join(f"  {line}" for line in failures))
        self.assertEqual(returncode, 1, output)
        self.assertIn(f"{row['instance']} is {other}, recorded {row['master']}", failures)


    def test_real_fix_faults(self):
        if not self.fix:
            self.skipTest("SPARE_FIX not set")
        column = {name: index for index, name in enumerate(self.fix_header)}

        # Check the fixed DEF without its fix record
        returncode, output = run(self.def_file, "--record", self.record, "--lef", *self.lefs, label="real_unfixed")
        failures = failures_of(output)
        print("\n".join(f"  {line}" for line in failures[:6]))
        wired = {row[column["instance"]] for row in self.fix_rows if row[column["net"]] not in ("tie", "-")}
        if wired:
            self.assertEqual(returncode, 1, output)
            self.assertTrue(any(line.split()[0] in wired for line in failures), output)

        # Drop one pin's row
        dropped = self.fix_rows[0]
        short = os.path.join(self.work, "fix_short.tsv")
        with open(short, "w") as handle:
            handle.write("\n".join("\t".join(row) for row in [self.fix_header] + self.fix_rows[1:]) + "\n")
        returncode, output = run(self.def_file, "--record", self.record, "--lef", *self.lefs, "--fix", short,
                                 label="fix_short")
        failures = failures_of(output)
        print("\n".join(f"  {line}" for line in failures))
        self.assertEqual(returncode, 1, output)
        self.assertIn(f"fix record gives no row for {dropped[column['instance']]} pin {dropped[column['pin']]}",
                      failures)

        # Tie a pin that the fix wires
        index = next((index for index, row in enumerate(self.fix_rows) if row[column["net"]] not in ("tie", "-")),
                     None)
        if index is None:
            return
        changed = [list(row) for row in self.fix_rows]
        changed[index][column["net"]] = "tie"
        tied = os.path.join(self.work, "fix_tied.tsv")
        with open(tied, "w") as handle:
            handle.write("\n".join("\t".join(row) for row in [self.fix_header] + changed) + "\n")
        returncode, output = run(self.def_file, "--record", self.record, "--lef", *self.lefs, "--fix", tied,
                                 label="fix_tied")
        failures = failures_of(output)
        print("\n".join(f"  {line}" for line in failures))
        self.assertEqual(returncode, 1, output)
        row = changed[index]
        self.assertTrue(any(line.startswith(f"{row[column['instance']]} ") and f" {row[column['pin']]} " in line
                            and "fix record ties it to" in line for line in failures), output)

if __name__ == "__main__":
    unittest.main(verbosity=2)
