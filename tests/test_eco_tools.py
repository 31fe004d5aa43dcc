#!/usr/bin/env python3
"""Metal-only ECO tools on a small layout"""

import glob
import json
import os
import re
import shlex
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
SCRIPTS = os.path.join(ROOT, "scripts")
PLATFORM = os.path.join(ROOT, "build", "platform", "asap7_m7")
SUFFIX = "_ASAP7_75t_R"
SITE = 54
ROW = 270
CORE = (1080, 540, 20520, 2700)
DIE = (21600, 3240)
TRACKS = [("M1", 9, 36, 9, 36), ("M3", 9, 36, 9, 36), ("M4", 9, 36, 12, 48), ("M5", 12, 48, 12, 48),
          ("M6", 12, 48, 16, 64), ("M7", 16, 64, 16, 64)]
M2_OFFSETS = [45, 81, 117, 153, 189, 225, 270]


def setting(name, default=None):
    value = os.environ.get(name, default)
    if not value:
        raise RuntimeError(f"{name} is not set; run the test through make eco-tools-test")
    return value


def lef_paths():
    tech = setting("ECO_TECH_LEF", os.path.join(PLATFORM, "lef", "asap7_tech_1x_201209.lef"))
    cells = setting("ECO_CELL_LEFS", " ".join(os.path.join(PLATFORM, "lef", f"asap7sc7p5t_28_{flavour}_1x_220121a.lef")
                                              for flavour in ("L", "R", "SL"))).split()
    return tech, cells


def liberty_paths():
    default = " ".join(sorted(path for group in ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
                              for path in glob.glob(os.path.join(PLATFORM, "lib", "NLDM",
                                                                 f"asap7sc7p5t_{group}_RVT_SS_nldm_*.lib*"))))
    return setting("ECO_LIBS", default).split()


# Read the cluster contents that the flow places
def cluster_contents():
    with open(os.path.join(ROOT, "flow", "spares.tcl")) as handle:
        text = handle.read()
    cells = re.search(r"^set cluster_cells \{(.*?)\}", text, re.M | re.S)
    gate = re.search(r"^set gate_cell \{(.*?)\}", text, re.M)
    if not cells or not gate:
        raise RuntimeError("flow/spares.tcl no longer sets cluster_cells and gate_cell")
    words, gate_words = cells.group(1).split(), gate.group(1).split()
    return list(zip(words[::2], words[1::2])), list(zip(gate_words[::2], gate_words[1::2]))


# Read the sizes and pin directions of the cell masters
def read_masters(paths):
    masters = {}
    for path in paths:
        with open(path) as handle:
            text = handle.read()
        for match in re.finditer(r"^MACRO (\S+)\n(.*?)^END \1", text, re.M | re.S):
            size = re.search(r"SIZE\s+(\S+)\s+BY\s+(\S+)", match.group(2))
            pins = {}
            for pin in re.finditer(r"^\s*PIN (\S+)\n(.*?)^\s*END \1", match.group(2), re.M | re.S):
                direction = re.search(r"DIRECTION\s+(\w+)", pin.group(2))
                use = re.search(r"USE\s+(\w+)", pin.group(2))
                if not use or use.group(1) not in ("POWER", "GROUND"):
                    pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            masters[match.group(1)] = (round(float(size.group(1)) * 1000), pins)
    return masters


def def_name(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


def verilog_name(name):
    return name if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_]*", name) else f"\\{name} "


class Design:
    """Cells, ports and nets of the small block, written as DEF and as a netlist"""

    def __init__(self, masters):
        self.masters = masters
        self.cells = {}
        self.ports = {}
        self.spares = []

    def add(self, name, master, x, row, pins, status="PLACED"):
        full = master + SUFFIX
        if full not in self.masters:
            raise RuntimeError(f"no LEF view of {full}")
        # Alternate the rows' orientation, so that neighbours share their rails
        orient = "N" if row % 2 == 0 else "FS"
        self.cells[name] = {"master": full, "x": CORE[0] + x * SITE, "y": CORE[1] + row * ROW, "orient": orient,
                            "status": status, "pins": dict(pins)}
        return self.masters[full][0] // SITE

    def add_cluster(self, cluster, contents, site, row):
        """Place a cluster over two rows, widest cells first, and tie every input low as the flow does"""
        tie = f"spare_{cluster}_low"
        fill = [site, site]
        for role, master in sorted(contents, key=lambda pair: -self.masters[pair[1] + SUFFIX][0]):
            name = f"spare_{cluster}_{role}"
            lower = 0 if fill[0] <= fill[1] else 1
            pins = {pin: tie for pin, direction in self.masters[master + SUFFIX][1].items() if direction == "INPUT"}
            if master.startswith("TIELO"):
                pins = {pin: tie for pin in self.masters[master + SUFFIX][1]}
            fill[lower] += self.add(name, master, fill[lower], row + lower, pins, status="FIXED")
            cell = self.cells[name]
            self.spares.append((cluster, name, cell["master"], cell["x"] / 1000, cell["y"] / 1000,
                                cell["orient"], tie))

    def nets(self):
        nets = {}
        for port in self.ports:
            nets.setdefault(port, []).append(("PIN", port))
        for name, cell in self.cells.items():
            for pin, net in cell["pins"].items():
                nets.setdefault(net, []).append((name, pin))
        return nets

    def def_text(self):
        lines = ["VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN eco_small ;",
                 "UNITS DISTANCE MICRONS 1000 ;", f"DIEAREA ( 0 0 ) ( {DIE[0]} {DIE[1]} ) ;"]
        sites = (CORE[2] - CORE[0]) // SITE
        for row in range((CORE[3] - CORE[1]) // ROW):
            lines.append(f"ROW ROW_{row} asap7sc7p5t {CORE[0]} {CORE[1] + row * ROW} {'N' if row % 2 == 0 else 'FS'} "
                         f"DO {sites} BY 1 STEP {SITE} 0 ;")

        # Lay the tracks of the platform
        for offset in M2_OFFSETS:
            lines.append(f"TRACKS Y {offset} DO {(DIE[1] - offset) // ROW + 1} STEP {ROW} LAYER M2 ;")
        lines.append(f"TRACKS X 9 DO {(DIE[0] - 9) // 36 + 1} STEP 36 LAYER M2 ;")
        for layer, x_offset, x_pitch, y_offset, y_pitch in TRACKS:
            lines.append(f"TRACKS X {x_offset} DO {(DIE[0] - x_offset) // x_pitch + 1} STEP {x_pitch} LAYER {layer} ;")
            lines.append(f"TRACKS Y {y_offset} DO {(DIE[1] - y_offset) // y_pitch + 1} STEP {y_pitch} LAYER {layer} ;")

        lines.append(f"COMPONENTS {len(self.cells)} ;")
        for name, cell in self.cells.items():
            lines.append(f"    - {def_name(name)} {cell['master']} + {cell['status']} ( {cell['x']} {cell['y']} ) "
                         f"{cell['orient']} ;")
        lines.append("END COMPONENTS")

        # Put inputs on the west edge and outputs on the east edge, on M4 tracks
        lines.append(f"PINS {len(self.ports)} ;")
        counts = {"input": 0, "output": 0}
        for port, direction in self.ports.items():
            y = 12 + 48 * (8 + 6 * counts[direction])
            counts[direction] += 1
            x, box = (0, "( 0 -12 ) ( 96 12 )") if direction == "input" else (DIE[0], "( -96 -12 ) ( 0 12 )")
            lines.append(f"    - {port} + NET {port} + DIRECTION {direction.upper()} + USE SIGNAL")
            lines.append(f"      + PORT + LAYER M4 {box} + PLACED ( {x} {y} ) N ;")
        lines.append("END PINS")

        # Run the M1 rails along the rows
        rails = {"VDD": [], "VSS": []}
        for index, y in enumerate(range(CORE[1], CORE[3] + 1, ROW)):
            rails["VSS" if index % 2 == 0 else "VDD"].append(y)
        lines.append("SPECIALNETS 2 ;")
        for net, ys in rails.items():
            use = "POWER" if net == "VDD" else "GROUND"
            wires = [f"M1 18 + SHAPE FOLLOWPIN ( {CORE[0]} {y} ) ( {CORE[2]} {y} )" for y in ys]
            lines.append(f"    - {net} ( * {net} ) + USE {use}")
            lines.append("      + ROUTED " + "\n      NEW ".join(wires) + " ;")
        lines.append("END SPECIALNETS")

        nets = self.nets()
        lines.append(f"NETS {len(nets)} ;")
        for net, connections in nets.items():
            pins = " ".join(f"( {def_name(instance)} {pin} )" for instance, pin in connections)
            lines.append(f"    - {def_name(net)} {pins} + USE SIGNAL ;")
        lines += ["END NETS", "END DESIGN"]
        return "\n".join(lines) + "\n"

    def verilog_text(self):
        return netlist_text("eco_small", self.ports, {name: (cell["master"], cell["pins"])
                                                      for name, cell in self.cells.items()})


def netlist_text(module, ports, cells):
    nets = sorted({net for _, pins in cells.values() for net in pins.values()} - set(ports))
    lines = [f"module {module} ({', '.join(ports)});"]
    lines += [f"  {direction} {port};" for port, direction in ports.items()]
    lines += [f"  wire {verilog_name(net)};" for net in nets]
    for name, (master, pins) in cells.items():
        connections = ", ".join(f".{pin}({verilog_name(net)})" for pin, net in pins.items())
        lines.append(f"  {master} {verilog_name(name)} ({connections});")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


# Logic of the release: two scan flops on one chain, a gate ahead of each, a buffer behind
# The last flop drives the scan output directly.
PORTS = {"clk": "input", "scan_en": "input", "scan_in": "input", "a": "input", "b": "input", "c": "input",
         "out": "output", "scan_out": "output"}
FIRST = "u_regs.state_q[0]$_DFF_P_"
SECOND = "u_regs.state_q[1]$_DFF_P_"
LOGIC = [
    ("u_nand", "NAND2x1", 150, 1, {"A": "a", "B": "b", "Y": "n1"}),
    (FIRST, "SDFHx1", 150, 3, {"CLK": "clk", "D": "n1", "SE": "scan_en", "SI": "scan_in", "QN": "q0"}),
    ("u_nor", "NOR2x1", 200, 3, {"A": "q0", "B": "c", "Y": "n2"}),
    (SECOND, "SDFHx1", 190, 5, {"CLK": "clk", "D": "n2", "SE": "scan_en", "SI": "q0", "QN": "scan_out"}),
    ("u_out", "BUFx2", 240, 4, {"A": "scan_out", "Y": "out"}),
]

# Fixed function: a new register holds c, inverted, and feeds the NOR in place of c
SYNTHESIS = {
    "u_nand": ("NAND2x1", {"A": "a", "B": "b", "Y": "n1"}),
    FIRST: ("DFFHQNx1", {"CLK": "clk", "D": "n1", "QN": "q0"}),
    "u_invert": ("INVx1", {"A": "c", "Y": "c_n"}),
    "u_regs.flag$_DFF_P_": ("DFFHQNx1", {"CLK": "clk", "D": "c_n", "QN": "flag_n"}),
    "u_nor": ("NOR2x1", {"A": "q0", "B": "flag_n", "Y": "n2"}),
    SECOND: ("DFFHQNx1", {"CLK": "clk", "D": "n2", "QN": "q1"}),
    "u_out": ("BUFx2", {"A": "q1", "Y": "out"}),
}
FIX = """# Flag register of the small block on its spares
gate c_invert inv role="c inverted" A=net:c Y=new:c_n
gate flag_flop flop role="flag register" domain=clk D=new:c_n QN=new:flag_n
rewire u_nor B new:flag_n

# Registers of the synthesis and their spare flops
register u_regs.flag$_DFF_P_ flag_flop
check u_regs.state_q[1]$_DFF_P_
"""
ROLES = {"c inverted": ("INVx1", "NOR2x1", "NAND2x1", "XNOR2x1"), "flag register": ("SDFHx1",)}


def build_design(masters):
    contents, gate = cluster_contents()
    design = Design(masters)
    design.ports = dict(PORTS)
    for name, master, site, row, pins in LOGIC:
        design.add(name, master, site, row, pins)
    design.add_cluster("c00", contents + gate, 20, 2)
    design.add_cluster("c01", contents, 260, 4)
    return design


def spare_record(design):
    rows = ["cluster\tinstance\tmaster\tx_um\ty_um\torient\ttie_net"]
    rows += [f"{cluster}\t{name}\t{master}\t{x:.3f}\t{y:.3f}\t{orient}\t{tie}"
             for cluster, name, master, x, y, orient, tie in design.spares]
    return "\n".join(rows) + "\n"


def chain_record():
    rows = ["chain\tposition\tinstance\tcell\tclock\tinverts"]
    rows += [f"0\t{index}\t{def_name(name)}\tSDFHx1{SUFFIX}\tclk\t1" for index, name in enumerate((FIRST, SECOND))]
    return "\n".join(rows) + "\n"


# Read the nets of a DEF: connections and routing by plain name
def read_nets(path):
    with open(path) as handle:
        text = handle.read()
    section = re.search(r"^NETS\s+\d+\s*;\s*$(.*?)^END NETS", text, re.M | re.S)
    nets = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section.group(1), re.M | re.S):
        body = match.group(2)
        head = body.split("+", 1)[0]
        connections = frozenset((instance.replace("\\", ""), pin)
                                for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head))
        routing = re.search(r"\+\s+(?:ROUTED|FIXED|COVER|NOSHIELD)\s(.*)", body, re.S)
        nets[match.group(1).replace("\\", "")] = (connections, " ".join(routing.group(1).split()) if routing else "")
    return nets


def section_text(path, keyword):
    with open(path) as handle:
        text = handle.read()
    match = re.search(rf"^{keyword}\s+\d+\s*;.*?^END {keyword}", text, re.M | re.S)
    return match.group(0) if match else ""


class Chain:
    """Work folder and step runner shared by the tests"""

    def __init__(self, work):
        self.work = work

    def path(self, name):
        return os.path.join(self.work, name)

    def write(self, name, text):
        with open(self.path(name), "w") as handle:
            handle.write(text)
        return self.path(name)

    def run(self, label, command, env=None, show=None):
        print(f"eco_tools: {label}", flush=True)
        result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True, timeout=1800,
                                env=dict(os.environ, **(env or {})))
        output = result.stdout + result.stderr
        with open(self.path(f"{label}.log"), "w") as handle:
            handle.write(output)
        lines = [line for line in output.splitlines() if show is None or re.match(show, line)]
        for line in lines[-12:]:
            print(f"  {line}")
        print(f"eco_tools: {label} exit {result.returncode}", flush=True)
        return result.returncode, output

    def script(self, label, name, *arguments, show=None):
        return self.run(label, [sys.executable, os.path.join(SCRIPTS, name), *arguments],
                        show=show or rf"^{name[:-3]}: (?!.* -> )")


class SmallLayout(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.tech_lef, cls.cell_lefs = lef_paths()
        cls.libs = liberty_paths()
        cls.router = shlex.split(setting("ECO_ROUTER"))
        for path in [cls.tech_lef, *cls.cell_lefs, *cls.libs]:
            if not os.path.isfile(path):
                raise RuntimeError(f"{path} is missing; make platform writes it")
        given = os.environ.get("ECO_TEST_WORK")
        if given:
            work = os.path.abspath(given)
            inside = os.path.relpath(work, ROOT).split(os.sep)
            if inside[0] != ".." and (inside[0] != "build" or len(inside) < 2):
                raise RuntimeError(f"work folder {work} lies in the repository outside build/")
            for folder in ("eco", "wrong"):
                shutil.rmtree(os.path.join(work, folder), ignore_errors=True)
            os.makedirs(work, exist_ok=True)
        else:
            work = tempfile.mkdtemp(prefix="eco_tools_")
        cls.work = work
        cls.keep = bool(given)
        cls.chain = Chain(work)
        print(f"eco_tools: work folder {work}")
        cls.results = {}

        # Write the small block, its records and the fix
        chain = cls.chain
        masters = read_masters(cls.cell_lefs)
        cls.design = build_design(masters)
        print(f"eco_tools: {len(cls.design.cells)} cells, {len(cls.design.spares)} spares in 2 clusters, "
              f"{len(cls.design.nets())} nets")
        chain.write("placed.def", cls.design.def_text())
        chain.write("release.v", cls.design.verilog_text())
        chain.write("synth.v", netlist_text("eco_small", {port: direction for port, direction in PORTS.items()
                                                          if not port.startswith("scan_")},
                                            {name: (master + SUFFIX, pins) for name, (master, pins)
                                             in SYNTHESIS.items()}))
        chain.write("spare_cells.tsv", spare_record(cls.design))
        chain.write("scan_chains.tsv", chain_record())
        chain.write("fix.txt", FIX)
        cls.route_env = {"TECH_LEF": cls.tech_lef, "CELL_LEFS": " ".join(cls.cell_lefs)}

        # Route the release, then run the chain on it
        steps = [
            ("release_route", lambda: chain.run("release_route", cls.router + ["tools/route_changed.tcl"],
                                                env=dict(cls.route_env, ROUTE_DEF=chain.path("placed.def"),
                                                         ROUTE_OUT=chain.path("release.def")),
                                                show=r"^route_changed:")),
            ("release_census", lambda: chain.script("release_census", "check_spares.py", chain.path("release.def"),
                                                    "--record", chain.path("spare_cells.tsv"),
                                                    "--lef", *cls.cell_lefs, "--chains", chain.path("scan_chains.tsv"),
                                                    show=r"^check_spares: (PASS|FAIL|\d+ of)|^  FAIL")),
            ("spare_eco", lambda: cls.spare_eco("spare_eco", "fix.txt", "eco")),
            ("hold_nets", lambda: chain.script("hold_nets", "hold_nets.py", chain.path("eco/patched.def"),
                                               "--changed", chain.path("eco/changed.txt"), "--lef", cls.tech_lef,
                                               "--out", chain.path("eco/scratch.def"))),
            ("route_changed", lambda: chain.run("route_changed", cls.router + ["tools/route_changed.tcl"],
                                                env=dict(cls.route_env, ROUTE_DEF=chain.path("eco/scratch.def"),
                                                         ROUTE_OUT=chain.path("eco/routed.def")),
                                                show=r"^route_changed:")),
            ("splice_routes", lambda: chain.script("splice_routes", "splice_routes.py", chain.path("eco/patched.def"),
                                                   "--routed", chain.path("eco/routed.def"),
                                                   "--changed", chain.path("eco/changed.txt"), "--lef", cls.tech_lef,
                                                   "--out", chain.path("eco/eco.def"))),
            ("census", lambda: cls.census("census", chain.path("eco/eco.def"))),
        ]
        for name, step in steps:
            cls.results[name] = step()
            if cls.results[name][0] != 0:
                print(f"eco_tools: {name} failed, the steps after it are skipped")
                break

    @classmethod
    def tearDownClass(cls):
        if not cls.keep and all(result[0] == 0 for result in cls.results.values()):
            shutil.rmtree(cls.work, ignore_errors=True)
        else:
            print(f"eco_tools: kept {cls.work}")

    @classmethod
    def spare_eco(cls, label, fix, folder):
        chain = cls.chain
        os.makedirs(chain.path(folder), exist_ok=True)
        out = os.path.join(chain.work, folder)
        return chain.script(label, "spare_eco.py", chain.path(fix), "--base", chain.path("release.v"),
                            "--base-def", chain.path("release.def"), "--synth", chain.path("synth.v"),
                            "--lib", *cls.libs, "--spares", chain.path("spare_cells.tsv"),
                            "--chains", chain.path("scan_chains.tsv"), "--out-def", f"{out}/patched.def",
                            "--out-changed", f"{out}/changed.txt", "--out-fix", f"{out}/spare_fix.tsv",
                            "--out-chains", f"{out}/scan_chains.tsv", "--out-netlist-edits", f"{out}/edits.tsv",
                            "--out-registers", f"{out}/spare_registers.tsv")

    @classmethod
    def census(cls, label, def_file):
        chain = cls.chain
        return chain.script(label, "check_spares.py", def_file, "--record", chain.path("spare_cells.tsv"),
                            "--lef", *cls.cell_lefs, "--chains", chain.path("eco/scan_chains.tsv"),
                            "--fix", chain.path("eco/spare_fix.tsv"), "--json", chain.path(f"{label}.json"),
                            show=r"^check_spares: (PASS|FAIL|\d+ pins)|^  (FAIL|c0\d )")

    def need(self, *steps):
        for step in steps:
            if step not in self.results:
                self.fail(f"{step} did not run, since an earlier step failed")
            returncode, output = self.results[step]
            self.assertEqual(returncode, 0, f"{step} failed:\n{output[-3000:]}")

    def changed(self):
        with open(self.chain.path("eco/changed.txt")) as handle:
            return {line.strip() for line in handle if line.strip()}

    def fix_rows(self):
        with open(self.chain.path("eco/spare_fix.tsv")) as handle:
            header = handle.readline().rstrip("\n").split("\t")
            return [dict(zip(header, line.rstrip("\n").split("\t"))) for line in handle if line.strip()]

    def test_release_is_routed_with_its_spares(self):
        self.need("release_route", "release_census")
        self.assertIn("check_spares: PASS", self.results["release_census"][1])
        routed = [name for name, (_, routing) in read_nets(self.chain.path("release.def")).items() if routing]
        print(f"eco_tools: {len(routed)} routed nets in the release")
        self.assertEqual(len(routed), len(self.design.nets()))

    def test_chain_runs_end_to_end(self):
        self.need("spare_eco", "hold_nets", "route_changed", "splice_routes", "census")
        self.assertRegex(self.results["spare_eco"][1], r"spare_eco: \d+ endpoints compared over \d+ random patterns, "
                                                       r"0 differ")
        self.assertIn("route_changed: 0 violations after detailed route", self.results["route_changed"][1])
        self.assertIn("check_spares: PASS", self.results["census"][1])
        with open(self.chain.path("census.json")) as handle:
            figures = json.load(handle)
        self.assertTrue(figures["passed"])
        self.assertEqual(figures["spares_used"], 2)

    def test_fix_record_names_the_spares_used(self):
        self.need("spare_eco")
        mapped = dict(re.findall(r"spare_eco: (\w+) +\w+ +-> (spare_c\d\d_\w+) ", self.results["spare_eco"][1]))
        self.assertEqual(set(mapped), {"c_invert", "flag_flop"})
        record = {name: (cluster, master) for cluster, name, master, *_ in self.design.spares}
        used = {}
        for row in self.fix_rows():
            self.assertIn(row["instance"], record)
            self.assertEqual((row["cluster"], row["master"]), record[row["instance"]])
            used.setdefault(row["instance"], set()).add(row["role"])
        self.assertEqual(set(used), set(mapped.values()))
        for instance, roles in sorted(used.items()):
            self.assertEqual(len(roles), 1)
            role = roles.pop()
            self.assertIn(record[instance][1][:-len(SUFFIX)], ROLES[role])
            print(f"eco_tools: {role} on {instance} ({record[instance][1]})")
        flop = {row["pin"]: row["net"] for row in self.fix_rows() if row["instance"] == mapped["flag_flop"]}
        self.assertEqual(flop, {"CLK": "clk", "D": "eco_c_n", "SE": "scan_en", "SI": "q0", "QN": "eco_flag_n"})
        with open(self.chain.path("eco/spare_registers.tsv")) as handle:
            self.assertIn(f"u_regs.flag$_DFF_P_\t{mapped['flag_flop']}", handle.read())
        with open(self.chain.path("eco/scan_chains.tsv")) as handle:
            order = [line.split("\t")[2] for line in handle.read().splitlines()[1:]]
        self.assertEqual([name.replace("\\", "") for name in order], [FIRST, mapped["flag_flop"], SECOND])

    def test_only_changed_nets_change(self):
        self.need("hold_nets", "splice_routes")
        release = read_nets(self.chain.path("release.def"))
        final = read_nets(self.chain.path("eco/eco.def"))
        changed = self.changed()
        print(f"eco_tools: changed nets {' '.join(sorted(changed))}")
        self.assertTrue({"c", "q0", "eco_c_n", "eco_flag_n"} <= changed, changed)
        self.assertEqual(set(release) - set(final), set())
        self.assertEqual(set(final) - set(release), {net for net in changed if net not in release})
        for net in sorted(final):
            if net in changed:
                self.assertTrue(final[net][1], f"changed net {net} has no routing")
                continue
            self.assertEqual(final[net], release[net], f"unchanged net {net} differs")
        rerouted = [net for net in changed if net in release and release[net][1] != final[net][1]]
        print(f"eco_tools: {len(final) - len(changed)} nets kept as they were, {len(rerouted)} rerouted, "
              f"{len(changed - set(release))} new")
        held = re.search(r"held (\d+) routed and (\d+) unrouted nets", self.results["hold_nets"][1])
        self.assertEqual((int(held.group(1)), int(held.group(2))), (len(final) - len(changed), 0))
        for keyword in ("COMPONENTS", "SPECIALNETS", "PINS"):
            self.assertEqual(section_text(self.chain.path("eco/eco.def"), keyword),
                             section_text(self.chain.path("release.def"), keyword), f"{keyword} differ")

    def test_census_refuses_a_stray_spare(self):
        self.need("splice_routes", "census")
        used = {row["instance"] for row in self.fix_rows()}
        stray = next(name for cluster, name, master, *_ in self.design.spares
                     if name not in used and master.startswith("NAND2"))
        tie = f"spare_{stray.split('_')[1]}_low"
        with open(self.chain.path("eco/eco.def")) as handle:
            text = handle.read()

        # Move one input of an unused spare from its tie net onto a logic net
        connection = f"( {stray} A )"
        self.assertEqual(text.count(connection), 1)
        text = text.replace(connection, "")
        start = text.index("\nNETS ")
        nets, count = re.subn(r"^(\s*- a )", rf"\g<1>{connection} ", text[start:], count=1, flags=re.M)
        self.assertEqual(count, 1)
        self.chain.write("eco/stray.def", text[:start] + nets)
        returncode, output = self.census("census_stray", self.chain.path("eco/stray.def"))
        self.assertEqual(returncode, 1, output)
        self.assertIn(f"FAIL {stray} input A on net a, not on {tie}", output)

    def test_wrong_fix_is_refused(self):
        self.need("release_route")
        self.chain.write("wrong_fix.txt", FIX.replace("D=new:c_n", "D=net:c"))
        returncode, output = self.spare_eco("spare_eco_wrong", "wrong_fix.txt", "wrong")
        self.assertEqual(returncode, 1, output)
        self.assertIn("spare_eco: FAIL", output)
        self.assertFalse(os.path.exists(self.chain.path("wrong/patched.def")))


if __name__ == "__main__":
    unittest.main(verbosity=2)
