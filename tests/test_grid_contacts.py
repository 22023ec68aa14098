import os
import pathlib
import subprocess
import tempfile
import unittest

CONTACTS = os.environ.get("GRID_CONTACTS_TCL",
                          str(pathlib.Path(__file__).resolve().parent.parent / "flow" / "lib" / "grid_contacts.tcl"))

SCRIPT = """set lef $::env(FLOW_HOME)/platforms/asap7/lef
set db [ord::get_db]
odb::read_lef $db $lef/asap7_tech_1x_201209.lef
odb::read_lef $db $lef/asap7sc7p5t_28_R_1x_220121a.lef
set tech [$db getTech]
set block [odb::dbBlock_create [odb::dbChip_create $db $tech] grid_contacts]

# lines every 570 nm
set grid [odb::dbGCellGrid_create $block]
$grid addGridPatternX 0 7 570
$grid addGridPatternY 0 6 570

# flops
# the orientation is set first, because setLocation puts the lower-left corner of the box
# there and a later setOrient flips the flop about its origin into the row below
set master [$db findMaster SDFHx1_ASAP7_75t_R]
foreach {name orient x y} {
  u_upright R0 810 270
  u_flipped MX 810 540
  u_upper R0 0 2160
  u_side R0 810 1080
} {
  set inst [odb::dbInst_create $block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# nets with an M2 wire from x to x on track y
set layer [$tech findLayer M2]
set encoder [odb::dbWireEncoder]
foreach {name pin start end y} {
  on_line u_upright/SE 900 1150 315
  short_of_line u_upright/D 900 1120 387
  unwired u_upright/SI {} {} {}
  flipped u_flipped/D 900 1150 693
  unflipped u_flipped/SE 900 1150 585
  touching u_upper/D 150 275 2277
  special u_upper/SE 100 600 2205
} {
  lassign [split $pin /] instance term
  set net [odb::dbNet_create $block $name]
  [[$block findInst $instance] findITerm $term] connect $net
  if {$start eq ""} continue
  $encoder begin [odb::dbWire_create $net]
  $encoder newPath $layer ROUTED
  $encoder addPoint $start $y
  $encoder addPoint $end $y
  $encoder end
}
[$block findNet special] setSpecial

# a V1 of the block's own, as the router makes for a non-default rule, on the SE pin of
# u_side, from 1021 to 2039 on the track at 1125, at the line 1140
set via [odb::dbVia_create $block generated_v1]
foreach name {M1 V1 M2} {
  odb::dbBox_create $via [$tech findLayer $name] -9 -9 9 9
}
set net [odb::dbNet_create $block generated_via]
[[$block findInst u_side] findITerm SE] connect $net
$encoder begin [odb::dbWire_create $net]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint 1140 1085
$encoder addPoint 1140 1125
$encoder addVia $via
$encoder end

source $::env(GRID_CONTACTS_TCL)
puts "found: [lsort [grid_contact_nets $block {}]]"
puts "skipped: [lsort [grid_contact_nets $block {on_line 1}]]"
"""


class GridContactsTest(unittest.TestCase):
    @classmethod
    def setUpClass(cls):
        with tempfile.TemporaryDirectory() as folder:
            script = pathlib.Path(folder) / "contacts.tcl"
            script.write_text(SCRIPT)
            cls.result = subprocess.run(
                ["openroad", "-no_init", "-no_splash", "-exit", "-threads", "1", str(script)],
                capture_output=True, text=True, timeout=120, env=dict(os.environ, GRID_CONTACTS_TCL=CONTACTS))

    def listed(self, label):
        output = self.result.stdout + self.result.stderr
        self.assertEqual(self.result.returncode, 0, output)
        lines = [line for line in self.result.stdout.splitlines() if line.startswith(label + ":")]
        self.assertEqual(len(lines), 1, output)
        return lines[0][len(label) + 1:].split()

    def test_contact_holding_a_vertical_line_is_found(self):
        # SE pin from 1021 to 2039, wire to 1159, line at 1140
        self.assertIn("on_line", self.listed("found"))

    def test_contact_without_a_line_is_not_found(self):
        # the D pin from 1094 to 1246 holds the line at 1140, but the wire stops at 1129
        self.assertNotIn("short_of_line", self.listed("found"))

    def test_touching_on_a_horizontal_line_is_found(self):
        # wire ends at 284 on the D pin's west edge, the pin's track from 2268 to 2286 holds 2280
        self.assertIn("touching", self.listed("found"))

    def test_flipped_pin_counts_where_it_lies(self):
        # the MX flop's D pin lies from 684 to 702 and its SE pin from 756 to 774, so the wire
        # of unflipped on the R0 track of SE, from 576 to 594, meets nothing
        found = self.listed("found")
        self.assertIn("flipped", found)
        self.assertNotIn("unflipped", found)

    def test_net_without_wire_is_left_out(self):
        self.assertNotIn("unwired", self.listed("found"))

    def test_special_net_is_left_out(self):
        self.assertNotIn("special", self.listed("found"))

    def test_block_via_counts(self):
        self.assertIn("generated_via", self.listed("found"))

    def test_skipped_net_is_left_out(self):
        self.assertEqual(self.listed("found"), ["flipped", "generated_via", "on_line", "touching"])
        self.assertEqual(self.listed("skipped"), ["flipped", "generated_via", "touching"])


if __name__ == "__main__":
    unittest.main()
