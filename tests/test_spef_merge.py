import pathlib
import subprocess
import sys
import tempfile
import unittest

MERGE = pathlib.Path(__file__).resolve().parent.parent / "flow" / "lib" / "spef_merge.py"

EXTRACTED = """*SPEF "ieee 1481-1999"
*DESIGN "gsa_cluster"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 g_pair\\[2\\].u_row_stage/_196_
*2 g_pair\\[2\\].u_row_stage/_197_
*3 u_buffer
*4 u_register
*5 scan_in[0]

*PORTS
*5 I

*D_NET *1 0.0036
*CONN
*I *4:QN O *D SDFHx1_ASAP7_75t_R
*I *3:A I *D BUFx2_ASAP7_75t_R
*CAP
1 *1:1 0.003
2 *1:1 *2:4 0.0006
*RES
1 *4:QN *1:1 20
2 *1:1 *3:A 30
*END

*D_NET *2 0.0012
*CONN
*I *3:Y O *D BUFx2_ASAP7_75t_R
*CAP
1 *2:4 0.0012
*END
"""

ESTIMATED = """*SPEF "ieee 1481-1999"
*DESIGN "gsa_cluster"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*PORTS
scan_in[0] I

*D_NET g_pair\\[2\\].u_row_stage/_196_ 6.5
*CONN
*I u_register:QN O *D SDFHx1_ASAP7_75t_R
*I u_buffer:A I *D BUFx2_ASAP7_75t_R
*CAP
1 g_pair\\[2\\].u_row_stage/_196_:0 6.5
*END

*D_NET g_pair\\[2\\].u_row_stage/_197_ 2.5
*CONN
*I u_buffer:Y O *D BUFx2_ASAP7_75t_R
*I u_new:A I *D BUFx2_ASAP7_75t_R
*CAP
1 g_pair\\[2\\].u_row_stage/_197_:0 2.5
*END
"""


class SpefMergeTest(unittest.TestCase):
    def merge(self, extracted, estimated, names):
        with tempfile.TemporaryDirectory() as folder:
            folder = pathlib.Path(folder)
            (folder / "extracted.spef").write_text(extracted)
            (folder / "estimated.spef").write_text(estimated)
            (folder / "names.txt").write_text("\n".join(names) + "\n")
            result = subprocess.run(
                [sys.executable, str(MERGE), str(folder / "extracted.spef"), str(folder / "names.txt"),
                 str(folder / "estimated.spef"), str(folder / "merged.spef")],
                capture_output=True, text=True)
            merged = folder / "merged.spef"
            output = merged.read_text() if merged.exists() else ""
        return result, output

    def test_unchanged_net_takes_extraction_in_estimate_units(self):
        result, output = self.merge(EXTRACTED, ESTIMATED, ["g_pair[2].u_row_stage/_196_"])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.strip(), "extracted 1 estimated 1 missing 0")
        self.assertIn("*T_UNIT 1 PS", output)
        self.assertNotIn("*NAME_MAP", output)
        self.assertIn("*D_NET g_pair\\[2\\].u_row_stage/_196_ 3.6\n", output)
        self.assertIn("*I u_register:QN O *D SDFHx1_ASAP7_75t_R\n", output)
        self.assertIn("1 g_pair\\[2\\].u_row_stage/_196_:1 3\n", output)
        self.assertIn("2 g_pair\\[2\\].u_row_stage/_196_:1 g_pair\\[2\\].u_row_stage/_197_:4 0.6\n", output)
        self.assertIn("2 g_pair\\[2\\].u_row_stage/_196_:1 u_buffer:A 0.03\n", output)
        self.assertNotIn(":0 6.5", output)
        self.assertIn("*I u_new:A I", output)
        self.assertEqual(output.count("*D_NET"), 2)
        self.assertEqual(output.count("*END"), 2)

    def test_names_with_other_escapes_match(self):
        result, output = self.merge(EXTRACTED, ESTIMATED, ["g_pair\\[2\\]\\.u_row_stage/_196_"])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.strip(), "extracted 1 estimated 1 missing 0")

    def test_counts_a_wanted_net_without_extraction(self):
        result, _ = self.merge(EXTRACTED, ESTIMATED, ["g_pair[2].u_row_stage/_196_", "u_absent"])
        self.assertEqual(result.returncode, 0, result.stderr)
        self.assertEqual(result.stdout.strip(), "extracted 1 estimated 1 missing 1")

    def test_fails_on_an_extracted_net_that_the_estimate_lacks(self):
        estimated = ESTIMATED[:ESTIMATED.index("*D_NET g_pair\\[2\\].u_row_stage/_196_")]
        estimated += ESTIMATED[ESTIMATED.index("*D_NET g_pair\\[2\\].u_row_stage/_197_"):]
        result, _ = self.merge(EXTRACTED, estimated, ["g_pair[2].u_row_stage/_196_"])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("not in", result.stderr)

    def test_fails_on_an_unknown_unit(self):
        result, _ = self.merge(EXTRACTED.replace("*C_UNIT 1 PF", "*C_UNIT 1 XF"), ESTIMATED, ["u_buffer"])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed unit", result.stderr)

    def test_fails_on_a_net_without_name(self):
        result, _ = self.merge(EXTRACTED, ESTIMATED.replace("*D_NET g_pair\\[2\\].u_row_stage/_197_ 2.5",
                                                            "*D_NET"), ["u_buffer"])
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("unparsed line", result.stderr)


if __name__ == "__main__":
    unittest.main()
