import subprocess
import sys
import tempfile
import unittest
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
TRACER = ROOT / "scripts" / "scan_chains.py"
CASES = Path(__file__).resolve().parents[1] / "cases" / "scan"


def trace(netlist, *options, unscanned="status_flop"):
    with tempfile.TemporaryDirectory() as folder:
        table = Path(folder) / "chains.txt"
        result = subprocess.run(
            [sys.executable, str(TRACER), str(netlist), "--top", "dspc_tile", "--chains", "2", "--table", str(table),
             "--unscanned", unscanned, *options],
            capture_output=True, text=True)
        rows = table.read_text().split("\n") if table.exists() else []
    return result.returncode, result.stdout + result.stderr, [row for row in rows if row]


def variant(old, new):
    text = (CASES / "good.v").read_text()
    if old not in text:
        raise AssertionError(f"'{old}' is not in good.v")
    folder = tempfile.mkdtemp()
    path = Path(folder) / "variant.v"
    path.write_text(text.replace(old, new, 1))
    return path


class ScanChainTests(unittest.TestCase):

    def test_good(self):
        status, output, rows = trace(CASES / "good.v")
        self.assertEqual(status, 0, output)
        self.assertEqual(rows, ["0 5 0", "1 2 1"])
        self.assertIn("scan flops: 7, on chains: 7", output)
        self.assertIn("not scanned: 1 DFFASRHQNx1", output)
        self.assertIn("not scanned and named: 1", output)

    def test_unnamed_plain_flop(self):
        status, output, _ = trace(CASES / "good.v", unscanned=r"write_pointer_gray\[\d+\]")
        self.assertEqual(status, 1)
        self.assertIn("1 flops without scan outside the named registers: status_flop", output)

    def test_broken(self):
        status, output, _ = trace(CASES / "broken.v")
        self.assertEqual(status, 1)
        self.assertIn("chain 1: broken after flop_c", output)
        self.assertIn("1 scan flops are on no chain: flop_d", output)

    def test_fork(self):
        extra = ("  SDFHx1_ASAP7_75t_R flop_e (.CLK(clk), .D(load), .SE(enable), .SI(c_inverted), .QN());\n"
                 "  assign scan_out[1] = d_qn;")
        status, output, _ = trace(variant("  assign scan_out[1] = d_qn;", extra))
        self.assertEqual(status, 1)
        self.assertRegex(output, r"chain 1: forks at net c_qn into (flop_d, flop_e|flop_e, flop_d)")

    def test_missing_chain(self):
        status, output, _ = trace(variant(".SI(scan_in[1])", ".SI(1'b0)"))
        self.assertEqual(status, 1)
        self.assertIn("chain 1: missing, scan_in[1] reaches no scan flop", output)
        self.assertIn("2 scan flops are on no chain: flop_c, flop_d", output)

    def test_tied_output(self):
        status, output, _ = trace(variant("assign scan_out[1] = d_qn;", "assign scan_out[1] = 1'b0;"))
        self.assertEqual(status, 1)
        self.assertIn("chain 1: broken after flop_d", output)

    def test_missing_port(self):
        status, output, _ = trace(CASES / "good.v", "--chains", "3")
        self.assertEqual(status, 1)
        self.assertIn("chain 2: no port scan_in[2]", output)

    def test_swapped_outputs(self):
        path = variant("BUFx2_ASAP7_75t_R out_buffer (.A(block_out), .Y(scan_out[0]));",
                       "BUFx2_ASAP7_75t_R out_buffer (.A(block_out), .Y(scan_out[1]));")
        text = path.read_text().replace("assign scan_out[1] = d_qn;", "assign scan_out[0] = d_qn;")
        path.write_text(text)
        status, output, _ = trace(path)
        self.assertEqual(status, 1)
        self.assertIn("chain 0: leaves at scan_out[1], expected scan_out[0]", output)

    def test_scan_enable(self):
        path = variant("BUFx2_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));",
                       "BUFx2_ASAP7_75t_R enable_buffer (.A(data_in), .Y(enable));")
        status, output, _ = trace(path)
        self.assertEqual(status, 1)
        self.assertIn("u_block/block_flop_0.SE is not driven from scan_en through buffers", output)

    def test_inverted_enable(self):
        path = variant("BUFx4_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));",
                       "INVx1_ASAP7_75t_R enable_buffer (.A(scan_en), .Y(enable));")
        status, output, _ = trace(path)
        self.assertEqual(status, 1)
        self.assertIn("flop_a.SE is not driven from scan_en through buffers", output)

    def test_length_limit(self):
        status, output, _ = trace(CASES / "good.v", "--max-length", "4")
        self.assertEqual(status, 1)
        self.assertIn("chain 0: 5 flops, more than 4", output)

    def test_falling_edge(self):
        status, output, _ = trace(variant("SDFHx1_ASAP7_75t_R flop_d", "SDFLx1_ASAP7_75t_R flop_d"))
        self.assertEqual(status, 1)
        self.assertIn("flop_d (SDFLx1_ASAP7_75t_R) shifts on the falling edge", output)

    def test_unreadable(self):
        status, output, _ = trace(CASES / "no_such_netlist.v")
        self.assertEqual(status, 1)
        self.assertIn("cannot read the netlist", output)


if __name__ == "__main__":
    unittest.main()
