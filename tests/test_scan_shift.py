#!/usr/bin/env python3
"""Scan shift test on netlist copies with a broken chain

Make passes the netlist, the chain record, the simulator and the models in SHIFT_NETLIST, SHIFT_CHAINS,
SHIFT_SIMULATE, SHIFT_KIT_MODELS and SHIFT_MODELS.
"""

import json
import os
import re
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases", "scan_shift")
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import scan_shift  # noqa: E402


def setting(name):
    value = os.environ.get(name)
    if value is None:
        raise RuntimeError(f"{name} is not set; run the test through make check-faults")
    return value


def reconnect(text, instance, pin, net):
    """Connect one pin of one instance to another net"""
    escaped = "\\" + instance + " " if re.search(r"[^\w$]", instance) else instance
    start = text.index(f" {escaped} ") if f" {escaped} " in text else text.index(f" {escaped}(")
    end = text.index(";", start)
    statement, count = re.subn(rf"\.{pin}\s*\(([^()]*)\)", f".{pin}({net})", text[start:end], count=1)
    if count != 1:
        raise ValueError(f"{instance} has no pin {pin}")
    return text[:start] + statement + text[end:]


def net_of(instances, instance, pin):
    return instances[instance][1][pin]


def apply_fault(fault, text, chains, instances):
    """Netlist text with the fault applied"""
    names = {chain: [name.replace("\\", "") for name, _, _ in elements] for chain, elements in chains.items()}
    if fault["kind"] == "skip":
        # The element's scan input takes what feeds the element before it, which drops that one from the chain.
        chain, position = fault["chain"], fault["position"]
        before = net_of(instances, names[chain][position - 1], "SI")
        return reconnect(text, names[chain][position], "SI", before)
    if fault["kind"] == "cross":
        first, second = fault["chains"]
        buffers = {chain: next(name for name, (cell, pins) in instances.items()
                               if scan_shift.plain_name(pins.get("Y", "")) == f"scan_out[{chain}]")
                   for chain in (first, second)}
        feeds = {chain: net_of(instances, buffers[chain], "A") for chain in (first, second)}
        text = reconnect(text, buffers[first], "A", feeds[second])
        return reconnect(text, buffers[second], "A", feeds[first])
    raise ValueError(f"unknown fault kind {fault['kind']}")


def run_shift(netlist, work):
    command = [sys.executable, os.path.join(ROOT, "scripts", "scan_shift.py"), netlist,
               "--chains", setting("SHIFT_CHAINS"), "--kit-models", setting("SHIFT_KIT_MODELS"),
               "--models", *setting("SHIFT_MODELS").split(), "--simulator", setting("SHIFT_SIMULATE"),
               "--work", work]
    return subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=3600)


class ScanShift(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        cls.folder = tempfile.mkdtemp(prefix="scan_shift.", dir=os.path.join(ROOT, "build"))
        with open(setting("SHIFT_NETLIST")) as handle:
            cls.text = handle.read()
        cls.chains = scan_shift.read_chains(setting("SHIFT_CHAINS"))
        cls.instances = scan_shift.read_netlist(setting("SHIFT_NETLIST"))[1]

    @classmethod
    def tearDownClass(cls):
        shutil.rmtree(cls.folder, ignore_errors=True)

    def test_broken_chains_fail(self):
        with open(os.path.join(CASES, "faults.json")) as handle:
            faults = json.load(handle)
        for fault in faults:
            with self.subTest(fault=fault["name"]):
                netlist = os.path.join(self.folder, f"{fault['name']}.v")
                with open(netlist, "w") as handle:
                    handle.write(apply_fault(fault, self.text, self.chains, self.instances))
                result = run_shift(netlist, os.path.join(self.folder, fault["name"]))
                print(f"{fault['name']}: exit {result.returncode}")
                for line in result.stdout.splitlines():
                    if "FAIL" in line:
                        print(f"  {line}")
                self.assertEqual(result.returncode, 1, result.stdout[-3000:])
                for words in fault["says"]:
                    self.assertIn(words, result.stdout)
                if fault.get("shortened_by_one"):
                    self.check_shortened(fault["chain"], result.stdout)

    def check_shortened(self, chain, output):
        # A skipped scan flop shortens its chain by one and, with its inverting output, flips the chain's polarity
        match = re.search(rf"FAIL chain {chain}: .*expected (\d+) flops (true|inverted), "
                          rf"saw the pattern after (\d+) cycles, (true|inverted)", output)
        self.assertIsNotNone(match, f"chain {chain} reports no shortened pattern")
        expected, polarity, seen, seen_polarity = match.groups()
        self.assertEqual(int(seen), int(expected) - 1)
        self.assertNotEqual(polarity, seen_polarity)


if __name__ == "__main__":
    unittest.main(verbosity=2)
