#!/usr/bin/env python3
"""Good and bad inputs for the scripts in checks/, on the hand-made cases in tests/cases/checks."""

import json
import os
import shutil
import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ROOT / "tests" / "cases" / "checks"
LEF_DIR = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "asap7" / "lef"
CELL_LEFS = [LEF_DIR / f"asap7sc7p5t_28_{vt}_1x_220121a.lef" for vt in ("L", "R", "SL")]
GOOD_LAYOUT = "build/flow/cts/vistula_cdr.def"


def run(*command, **options):
    return subprocess.run([str(word) for word in command], cwd=ROOT, capture_output=True, text=True, **options)


class Folder(unittest.TestCase):
    def setUp(self):
        self.folder = Path(tempfile.mkdtemp(prefix="checks_test_"))

    def tearDown(self):
        shutil.rmtree(self.folder)

    def assertFails(self, result, message):
        self.assertNotEqual(result.returncode, 0, result.stdout)
        self.assertIn(message, result.stderr + result.stdout)


class DropPorts(Folder):
    def test_drops_the_scan_outputs(self):
        output = self.folder / "netlist.v"
        result = run("python3", "checks/drop_ports.py", CASES / "chains.v", output, "--top", "chains", "--port",
                     "scan_out")
        self.assertEqual(result.returncode, 0, result.stderr)
        text = output.read_text()
        self.assertIn("wire [1:0] scan_out;", text)
        self.assertNotIn("output [1:0] scan_out;", text)

    def test_port_that_is_not_there(self):
        result = run("python3", "checks/drop_ports.py", CASES / "chains.v", self.folder / "netlist.v", "--top",
                     "chains", "--port", "scan_result")
        self.assertFails(result, "has no port scan_result")

    def test_missing_netlist(self):
        result = run("python3", "checks/drop_ports.py", self.folder / "none.v", self.folder / "netlist.v", "--top",
                     "chains", "--port", "scan_out")
        self.assertFails(result, "cannot read the netlist")


class ScanChains(Folder):
    def trace(self, netlist, lefs=CELL_LEFS):
        lef_args = [word for lef in lefs for word in ("--lef", lef)]
        return run("python3", "checks/scan_chains.py", netlist, "--top", "chains", "--chains", "2", *lef_args,
                   "--json", self.folder / "chains.json", "--plusargs", self.folder / "chains.f")

    def test_lengths_and_inversions(self):
        result = self.trace(CASES / "chains.v")
        self.assertEqual(result.returncode, 0, result.stderr)
        chains = json.loads((self.folder / "chains.json").read_text())
        self.assertEqual([(chain["length"], chain["inversions"], chain["inverts"]) for chain in chains],
                         [(2, 3, 1), (1, 1, 1)])
        self.assertIn("+chain0_length=2 +chain0_inverts=1", (self.folder / "chains.f").read_text())

    def test_fork(self):
        self.assertFails(self.trace(CASES / "chains_fork.v"), "not one next stage")

    def test_unreadable_statement(self):
        self.assertFails(self.trace(CASES / "chains_unreadable.v"), "cannot read")

    def test_missing_lef(self):
        self.assertFails(self.trace(CASES / "chains.v", [self.folder / "none.lef"]), "cannot read")


CAPTURE = CASES / "capture"
MACRO_LEF = LEF_DIR / "fakeregfile_128x64.lef"
LIB_DIR = LEF_DIR.parent / "lib" / "NLDM"
CELL_LIBS = sorted(path for vt in ("LVT", "RVT", "SLVT") for path in LIB_DIR.glob(f"asap7sc7p5t_*_{vt}_SS_nldm_2*.lib*"))


class MaskList(Folder):
    def mask(self, netlist, top="capture", constants=("scan_en=0",)):
        lef_args = [word for lef in CELL_LEFS + [MACRO_LEF] for word in ("--lef", lef)]
        lib_args = [word for lib in CELL_LIBS for word in ("--liberty", lib)]
        constant_args = [word for constant in constants for word in ("--constant", constant)]
        return run("python3", "checks/mask_list.py", netlist, "--top", top, "--chains", "2", *lef_args, *lib_args,
                   *constant_args, "--out", self.folder / "mask_list.txt", "--order", self.folder / "order.json")

    def listed(self):
        return [line for line in (self.folder / "mask_list.txt").read_text().splitlines() if not line.startswith("#")]

    def test_flops_behind_the_macro(self):
        result = self.mask(CAPTURE / "capture.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        listed = [line for line in (self.folder / "mask_list.txt").read_text().splitlines()
                  if not line.startswith("#")]
        expected = [line for line in (CAPTURE / "mask_list.txt").read_text().splitlines()
                    if not line.startswith("#")]
        self.assertEqual(listed, expected)
        self.assertIn("1 macro wdata_in pins", result.stdout)
        order = json.loads((self.folder / "order.json").read_text())
        self.assertEqual(order["chains"], json.loads((CAPTURE / "order.json").read_text())["chains"])

    def test_clock_gate_enable_reached(self):
        result = self.mask(CAPTURE / "capture_icg.v")
        self.assertFails(result, "ICGx1_ASAP7_75t_R g_bank[0].u_bank.u_clock_gate.u_cell pin ENA is reached")
        self.assertFalse((self.folder / "mask_list.txt").exists())

    def test_netlist_without_macro(self):
        self.assertFails(self.mask(CASES / "chains.v", "chains"), "the netlist has no fakeregfile_128x64")

    def test_resets_held_off_by_scan_mode(self):
        result = self.mask(CAPTURE / "capture_resets.v", constants=("scan_mode=1", "scan_en=0"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("non-scan flops traced: 3", result.stdout)
        expected = [line for line in (CAPTURE / "mask_list.txt").read_text().splitlines()
                    if not line.startswith("#")]
        self.assertEqual(self.listed(), expected)
        self.assertIn("traced with scan_mode=1 scan_en=0", (self.folder / "mask_list.txt").read_text())

    def test_synchronizer_into_a_scan_flop(self):
        result = self.mask(CAPTURE / "capture_unblocked.v", constants=("scan_mode=1", "scan_en=0"))
        self.assertFails(result, "data pin D of SDFHx1_ASAP7_75t_R g_bank[0].u_bank.rmw_valid$_DFF_P_ is reached"
                         " from non-scan flop u_resets.u_engine_sync.stage[1]$_DFF_PP0_")
        self.assertIn("1 D, clock or asynchronous pins are reached from non-scan flops", result.stdout)
        self.assertFalse((self.folder / "mask_list.txt").exists())

    def test_related_inputs_close_a_path(self):
        result = self.mask(CAPTURE / "capture_related.v", constants=("scan_mode=1", "scan_en=0"))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("paths closed by related inputs of the cells they pass: 1", result.stdout)
        expected = [line for line in (CAPTURE / "mask_list.txt").read_text().splitlines()
                    if not line.startswith("#")]
        self.assertEqual(self.listed(), expected)

    def test_unrelated_inputs_leave_a_path_open(self):
        result = self.mask(CAPTURE / "capture_unrelated.v", constants=("scan_mode=1", "scan_en=0"))
        self.assertFails(result, "data pin D of SDFHx1_ASAP7_75t_R g_bank[0].u_bank.rmw_valid$_DFF_P_ is reached"
                         " from non-scan flop u_resets.u_engine_sync.stage[1]$_DFF_PP0_")
        self.assertFalse((self.folder / "mask_list.txt").exists())

    def test_scan_mode_left_free(self):
        result = self.mask(CAPTURE / "capture_resets.v", constants=("scan_en=0",))
        self.assertFails(result, "2 D, clock or asynchronous pins are reached from non-scan flops")
        self.assertIn("clock pin CLK of SDFHx1_ASAP7_75t_R g_bank[0].u_bank.read_cleared$_DFFE_PP_", result.stdout)
        self.assertFalse((self.folder / "mask_list.txt").exists())

    def test_constant_on_a_missing_port(self):
        self.assertFails(self.mask(CAPTURE / "capture.v", constants=("scan_mode=1",)),
                         "the top has no input port scan_mode")

    def test_missing_liberty(self):
        result = run("python3", "checks/mask_list.py", CAPTURE / "capture.v", "--top", "capture", "--chains", "2",
                     *[word for lef in CELL_LEFS + [MACRO_LEF] for word in ("--lef", lef)],
                     "--liberty", self.folder / "none.lib", "--out", self.folder / "mask_list.txt")
        self.assertFails(result, "cannot read")


RESETS = CASES / "resets"


class ResetCones(Folder):
    def cones(self, netlist, resets=("rst_n=0",), constants=(), libs=CELL_LIBS):
        lef_args = [word for lef in CELL_LEFS for word in ("--lef", lef)]
        lib_args = [word for lib in libs for word in ("--liberty", lib)]
        reset_args = [word for reset in resets for word in ("--reset", reset)]
        constant_args = [word for constant in constants for word in ("--constant", constant)]
        return run("python3", "checks/reset_cones.py", netlist, "--top", "resets", *lef_args, *lib_args,
                   *reset_args, *constant_args)

    def test_synchronizer_into_a_mux_select(self):
        result = self.cones(RESETS / "sync_into_mux.v")
        self.assertFails(result, "data pin D of DFFHQNx1_ASAP7_75t_R u_core.data$_DFF_P_ is reached from flop"
                         " u_resets.u_engine_sync.stage[1]$_DFF_PP0_ (preset), which does not reset it")
        self.assertIn("RESET CONES FAIL: 1 pins of 1 registers", result.stdout)
        self.assertNotIn("RESET CONES PASS", result.stdout)

    def test_register_reset_by_the_synchronizer(self):
        result = self.cones(RESETS / "sync_into_mux_reset.v")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("source flop u_resets.u_engine_sync.stage[1]$_DFF_PP0_ (preset): 1 pins reached (1 data),"
                      " all reset", result.stdout)
        self.assertIn("source port rst_n: 2 pins reached (2 asynchronous), all reset", result.stdout)
        self.assertTrue(result.stdout.rstrip().endswith("RESET CONES PASS"), result.stdout)

    def test_missing_liberty_function(self):
        libs = [lib for lib in CELL_LIBS if "SIMPLE" not in lib.name] + [RESETS / "no_function.lib"]
        result = self.cones(RESETS / "sync_into_mux.v", libs=libs)
        self.assertFails(result, "cell OR2x2_ASAP7_75t_R has no output function in its Liberty view")
        self.assertIn("RESET CONES FAIL", result.stdout)

    def test_cell_without_liberty_view(self):
        libs = [lib for lib in CELL_LIBS if "SIMPLE" not in lib.name]
        self.assertFails(self.cones(RESETS / "sync_into_mux.v", libs=libs),
                         "cell OR2x2_ASAP7_75t_R is in no Liberty file")

    def test_unknown_cell(self):
        result = self.cones(RESETS / "unknown_cell.v")
        self.assertFails(result, "cell OR2x9_ASAP7_75t_R is in no LEF file")
        self.assertIn("RESET CONES FAIL", result.stdout)

    def test_no_source(self):
        result = self.cones(RESETS / "no_source.v", resets=(), constants=("scan_mode=0",))
        self.assertFails(result, "no source: no reset port is given and no flop has a live clear or preset"
                         " (2 flops have asynchronous pins that the constants hold)")
        self.assertIn("RESET CONES FAIL", result.stdout)

    def test_synchronizer_without_clear(self):
        result = self.cones(RESETS / "no_source.v", constants=("scan_mode=0",))
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("sources: 1 reset ports and 0 clears or presets of 0 flops", result.stdout)
        self.assertIn("source port rst_n: 1 pins reached (1 data), all reset", result.stdout)

    def test_reset_port_that_is_not_there(self):
        self.assertFails(self.cones(RESETS / "sync_into_mux.v", resets=("presetn=0",)),
                         "the top has no input port presetn to take as a reset")

    def test_unreadable_netlist(self):
        broken = self.folder / "broken.v"
        broken.write_text((RESETS / "sync_into_mux.v").read_text().replace("assign data_out = held;", "assign ;"))
        self.assertFails(self.cones(broken), "RESET CONES FAIL")

class CapturePatterns(Folder):
    def patterns(self, order):
        return run("python3", "checks/capture_patterns.py", "--order", order, "--random", "1", "--out", self.folder)

    def edited_order(self, old, new):
        text = (CAPTURE / "order.json").read_text()
        self.assertIn(old, text)
        path = self.folder / "order.json"
        path.write_text(text.replace(old, new))
        return path

    def test_bank_pattern_sets_the_x_conditions(self):
        result = self.patterns(CAPTURE / "order.json")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        words = [int(line, 16) for line in (self.folder / "loads.hex").read_text().split()]
        self.assertEqual(len(words), 10)
        banks = words[5:]
        # chain 0 holds rmw_valid, rmw_forward, read_stage and read_source, so
        # all of its bits are set, with the SI inversions of the order
        self.assertEqual([word & 1 for word in banks], [1, 0, 1, 1, 1])
        # chain 1: clearing one shift early, read_forward and read_cleared
        self.assertEqual([(banks[cycle] >> 1) & 1 for cycle in (1, 3, 4)], [1, 1, 0])
        self.assertIn("+chain1_length=5", (self.folder / "patterns.f").read_text())

    def test_missing_register(self):
        order = self.edited_order("read_forward$", "read_forwarded$")
        self.assertFails(self.patterns(order), "bank 0: no flop read_forward on the chains")

    def test_registers_that_need_one_bit(self):
        # clearing just ahead of read_source[0]: its value one shift before the
        # end is the bit that read_source[0] ends with
        text = (CAPTURE / "order.json").read_text()
        text = text.replace("read_stage$", "@").replace("clearing$", "read_stage$").replace("@", "clearing$")
        (self.folder / "order.json").write_text(text)
        self.assertFails(self.patterns(self.folder / "order.json"), "which another register already sets")


    def test_idle_queue_where_clearing_cannot_be_set(self):
        # The same order with an empty queue and no read pending to fall back
        # on, one shift before the end, on chain 0's spare end.
        text = (CAPTURE / "order.json").read_text()
        text = text.replace("read_stage$", "@").replace("clearing$", "read_stage$").replace("@", "clearing$")
        text = text.replace('"length": 5, "flops": [\n   {"instance": "g_bank[0].u_bank.rmw_valid',
                            '"length": 7, "flops": [\n'
                            '   {"instance": "g_bank[0].u_bank.queue_level[0]$_DFF_P_", "si_inverted": 0},\n'
                            '   {"instance": "g_bank[0].u_bank.read_pending$_DFF_P_", "si_inverted": 1},\n'
                            '   {"instance": "g_bank[0].u_bank.rmw_valid')
        self.assertIn("queue_level", text)
        (self.folder / "order.json").write_text(text)
        result = self.patterns(self.folder / "order.json")
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("bank 0 idle by an empty queue", result.stdout)
        shifts = 7
        words = [int(line, 16) for line in (self.folder / "loads.hex").read_text().split()]
        banks = words[shifts:]
        # queue_level[0] at position 0 and read_pending at 1, one shift early:
        # cycles 5 and 4 of chain 0, with read_pending's SI inverted
        self.assertEqual([banks[5] & 1, banks[4] & 1], [0, 1])


class CaptureCompare(Folder):
    def setUp(self):
        super().setUp()
        for name in ("mask_list.txt", "dump.txt"):
            shutil.copy(CAPTURE / name, self.folder / name)

    def edit(self, name, old, new):
        path = self.folder / name
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new, 1))

    def compare(self):
        return run("python3", "checks/capture_compare.py", "--mask", self.folder / "mask_list.txt", "--order",
                   CAPTURE / "order.json", "--patterns", CAPTURE / "patterns.json", "--dump",
                   self.folder / "dump.txt")

    def test_good_dump(self):
        result = self.compare()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("CAPTURE SIM PASS", result.stdout)
        self.assertRegex(result.stdout, r"banks +2 +0")

    def test_flop_missing_from_the_list(self):
        self.edit("mask_list.txt", "1 3 1 g_bank[0].u_bank.forward_data[0]$_DFFE_PP_ 0\n", "")
        result = self.compare()
        self.assertFails(result, "CAPTURE SIM FAIL: 1 unknowns outside the list")
        self.assertIn("pattern banks: chain 1 unload cycle 1 (position 3) g_bank[0].u_bank.forward_data[0]",
                      result.stdout)

    def test_unknown_outside_the_list(self):
        self.edit("dump.txt", "chain 0 01101", "chain 0 0x101")
        result = self.compare()
        self.assertFails(result, "CAPTURE SIM FAIL: 1 unknowns outside the list")
        self.assertIn("pattern random1: chain 0 unload cycle 1 (position 3) g_bank[0].u_bank.read_source[0]",
                      result.stdout)

    def test_listed_flop_known_in_the_bank_pattern(self):
        self.edit("dump.txt", "chain 1 xx011", "chain 1 x1011")
        self.assertFails(self.compare(), "pattern banks left 1 listed flops known in 1 banks")

    def test_truncated_dump(self):
        path = self.folder / "dump.txt"
        path.write_text("".join(path.read_text().splitlines(True)[:-2]))
        self.assertFails(self.compare(), "is truncated")

    def test_short_chain(self):
        self.edit("dump.txt", "chain 0 10010", "chain 0 1001")
        self.assertFails(self.compare(), "chain 0 has 4 bits, its length is 5")

    def test_unreadable_line(self):
        self.edit("dump.txt", "chain 1 x0110", "chain 1 x0z10")
        self.assertFails(self.compare(), "cannot read 'chain 1 x0z10'")

    def test_missing_dump(self):
        (self.folder / "dump.txt").unlink()
        self.assertFails(self.compare(), "cannot read the unload dump")

    def test_list_of_another_netlist(self):
        self.edit("mask_list.txt", "1 4 0 g_bank[0].u_bank.rd_data[0]", "1 4 0 g_bank[1].u_bank.rd_data[0]")
        self.assertFails(self.compare(), "is not at chain 1 position 4")


# Slew lines of the clock report, which the cases in clock_good predate
SLEW_LINES = ("slew register pins 120 worst 41.0 u_core.flop/CLK\n"
              "slew macro pins 24 worst 38.0 g_bank[0].u_bank.u_ram.u_macro/clk\n"
              "slew tree pins 60 worst 52.0 clkbuf_0_clk/A\n")


class ClockSummary(Folder):
    def setUp(self):
        super().setUp()
        for name in ("clock_slow.txt", "crossing_paths_slow.txt"):
            shutil.copy(CASES / "clock_good" / name, self.folder / name)
        with open(self.folder / "clock_slow.txt", "a") as report:
            report.write(SLEW_LINES)

    def edit(self, name, old, new, count=1):
        path = self.folder / name
        text = path.read_text()
        self.assertIn(old, text)
        path.write_text(text.replace(old, new, count))

    def summary(self, layout=GOOD_LAYOUT):
        return run("python3", "checks/clock_summary.py", "--reports", self.folder, "--corner", "slow",
                   "--layout", layout)

    def test_good_reports(self):
        result = self.summary()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertIn("CLOCK REPORTS PASS", (self.folder / "clock_summary.txt").read_text())
        self.assertIn("clk and clk_div2", (self.folder / "crossing_skew.txt").read_text())

    def test_unreadable_line(self):
        self.edit("clock_slow.txt", "slvt 30 cells 100", "slvt 30 of 100")
        self.assertFails(self.summary(), "cannot read 'slvt 30 of 100'")

    def test_missing_path_report(self):
        (self.folder / "crossing_paths_slow.txt").unlink()
        self.assertFails(self.summary(), "cannot read")

    def test_reports_of_another_layout(self):
        self.assertFails(self.summary("build/flow/final/vistula_cdr.def"), "not of build/flow/final")

    def test_path_without_capture_edge(self):
        self.edit("crossing_paths_slow.txt", "1777.78 1777.78   clock clk_div2 (rise edge)\n", "")
        self.assertFails(self.summary(), "not a launch and a capture edge")

    def test_multicycle_path(self):
        self.edit("crossing_paths_slow.txt", "1777.78 1777.78   clock clk_div2 (rise edge)",
                  "2666.67 2666.67   clock clk_div2 (rise edge)")
        result = self.summary()
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"setup paths clk to clk_div2 single cycle +no multicycle path +slow"
                                        r" +1 multicycle +FAIL")

    def test_endpoint_that_a_false_path_removes(self):
        text = (self.folder / "crossing_paths_slow.txt").read_text()
        start = text.index("=== hold from clk to clk_div2")
        end = text.index("=== setup from clk to clk_div4")
        (self.folder / "crossing_paths_slow.txt").write_text(
            text[:start] + "=== hold from clk to clk_div2\n\nNo paths found.\n\n" + text[end:])
        result = self.summary()
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"hold paths clk to clk_div2 timed .* 0 endpoints, 1 untimed +FAIL")

    def test_port_register_off_the_mean(self):
        self.edit("clock_slow.txt", "latency 270.0 offset 10.0", "latency 310.0 offset 50.0")
        result = self.summary()
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"port registers from mean clk arrival .* \+50\.0 ps over 2 +FAIL")

    def test_divider_flop_with_a_data_path(self):
        self.edit("clock_slow.txt", "phase[1]$_DFF_PP0_/CLK latency 120.0 paths_outside 0",
                  "phase[1]$_DFF_PP0_/CLK latency 120.0 paths_outside 2")
        result = self.summary()
        self.assertEqual(result.returncode, 1)
        self.assertRegex(result.stdout, r"divider flop paths only to divider flops .* 2 outside, at 120\.0 ps +FAIL")

    def test_missing_divider_flops(self):
        text = (self.folder / "clock_slow.txt").read_text()
        (self.folder / "clock_slow.txt").write_text(
            "".join(line for line in text.splitlines(True) if not line.startswith("tree_register")))
        self.assertFails(self.summary(), "no divider flop")


    def test_missing_slew_line(self):
        text = (self.folder / "clock_slow.txt").read_text()
        (self.folder / "clock_slow.txt").write_text(
            "".join(line for line in text.splitlines(True) if not line.startswith("slew tree")))
        self.assertFails(self.summary(), "no slew line for tree pins")

    def test_clock_slew_over_the_limit_at_fast(self):
        for name in ("clock", "crossing_paths"):
            text = (self.folder / f"{name}_slow.txt").read_text()
            if name == "clock":
                text = text.replace("corner slow", "corner fast").replace("worst 41.0 u_core", "worst 75.0 u_core")
            (self.folder / f"{name}_fast.txt").write_text(text)
        result = run("python3", "checks/clock_summary.py", "--reports", self.folder, "--corner", "fast",
                     "--layout", GOOD_LAYOUT)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"clock slew, register clock pins +60 ps +fast +75\.0 ps over 120 +FAIL")


    def slew_modes(self, tree_ps=52.0, modes=("func", "shift"), parasitics="extracted (build/SS.spef)"):
        for mode in modes:
            (self.folder / f"clock_slew_slow_{mode}.txt").write_text(
                f"corner slow\nmode {mode}\nlayout {GOOD_LAYOUT}\nparasitics {parasitics}\n" +
                SLEW_LINES.replace("worst 52.0", f"worst {tree_ps:.1f}"))
        return run("python3", "checks/clock_summary.py", "--reports", self.folder, "--corner", "slow",
                   "--layout", GOOD_LAYOUT, "--slew-modes", "func", "shift")

    def test_slew_in_both_modes(self):
        result = self.slew_modes()
        self.assertEqual(result.returncode, 0, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"clock slew, tree buffers, gates and muxes, shift +60 ps +slow +52\.0 ps")

    def test_tree_slew_over_the_limit_at_slow(self):
        result = self.slew_modes(tree_ps=61.0)
        self.assertEqual(result.returncode, 1, result.stdout + result.stderr)
        self.assertRegex(result.stdout, r"clock slew, tree buffers, gates and muxes, func +60 ps +slow +61\.0 ps"
                                        r" over 60 +FAIL")

    def test_missing_mode(self):
        self.assertFails(self.slew_modes(modes=("func",)), "cannot read")

    def test_slew_on_estimated_wires(self):
        self.assertFails(self.slew_modes(parasitics="estimated from placement"), "cannot read 'parasitics")


class ClockReport(Folder):
    def test_missing_layout(self):
        if not shutil.which("openroad"):
            self.fail("openroad is not installed")
        environment = dict(os.environ, CORNER="slow", DEF_FILE=str(self.folder / "none.def"),
                           SDC_FILE="constraints/func.sdc", REPORT_DIR=str(self.folder))
        result = run("openroad", "-no_init", "-threads", "1", "-exit", "checks/clock_report.tcl", env=environment)
        self.assertFails(result, "cannot read DEF_FILE")


if __name__ == "__main__":
    sys.exit(unittest.main(verbosity=2))
