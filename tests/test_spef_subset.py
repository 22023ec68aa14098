import pathlib
import subprocess
import sys
import tempfile
import unittest

SUBSET = pathlib.Path(__file__).resolve().parent.parent / "flow" / "lib" / "spef_subset.py"

HEADER = """*SPEF "IEEE 1481-1998"
*DESIGN "gsa_cluster"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 UH

*NAME_MAP
*1 g_pair\\[2\\]\\.u_row_stage/_196_
*2 g_pair\\[2\\]\\.u_row_stage/_197_
*3 u_buffer
*4 u_register

*PORTS
"""

KEPT_NET = """
*D_NET *1 3.6
*CONN
*I *4:QN O *D INVx1
*I *3:A I *D BUFx2
*CAP
1 *1:1 3.6
*RES
1 *4:QN *3:A 0.1
*END
"""

CHANGED_NET = """
*D_NET *2 1.2
*CONN
*I *3:Y O *D BUFx2
*CAP
1 *2:1 1.2
*END
"""


class SpefSubsetTest(unittest.TestCase):
    def run_subset(self, spef_text, names):
        with tempfile.TemporaryDirectory() as folder:
            folder = pathlib.Path(folder)
            (folder / "in.spef").write_text(spef_text)
            (folder / "names.txt").write_text("\n".join(names) + "\n")
            result = subprocess.run(
                [sys.executable, str(SUBSET), str(folder / "in.spef"), str(folder / "names.txt"),
                 str(folder / "out.spef")],
                capture_output=True, text=True)
            output = (folder / "out.spef").read_text() if (folder / "out.spef").exists() else ""
        return result, output

    def test_keeps_named_nets_with_header(self):
        result, output = self.run_subset(HEADER + KEPT_NET + CHANGED_NET,
                                          ["g_pair[2].u_row_stage/_196_", "u_absent"])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.strip(), "kept 1 dropped 1 missing 1")
        self.assertIn("*NAME_MAP", output)
        self.assertIn("*D_NET *1 3.6", output)
        self.assertNotIn("*D_NET *2", output)
        self.assertNotIn("*I *3:Y O", output)
        self.assertEqual(output.count("*END"), 1)

    def test_matches_names_with_other_escapes(self):
        result, output = self.run_subset(HEADER + KEPT_NET + CHANGED_NET,
                                          ["g_pair\\[2\\].u_row_stage/_197_"])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.strip(), "kept 1 dropped 1 missing 0")
        self.assertIn("*D_NET *2 1.2", output)

    def test_fails_without_nets(self):
        result, _ = self.run_subset(HEADER, ["u_register"])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("no nets", result.stderr)

    def test_fails_on_net_without_name(self):
        result, _ = self.run_subset(HEADER + "\n*D_NET\n*END\n", ["u_register"])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed line", result.stderr)


if __name__ == "__main__":
    unittest.main()
