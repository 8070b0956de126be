import os
import subprocess
import sys
import tempfile
import unittest

import klayout.db as db

HERE = os.path.dirname(os.path.abspath(__file__))
CHECK_IR = os.path.join(HERE, "check_ir.py")
CHECK_TM2 = os.path.join(HERE, "check_tm2.py")

LAYER_MAP = "TopMetal2 NET,SPNET,PIN,LEFPIN,VIA 134 0\nTopMetal2 PIN,LEFPIN 134 2\n"
TECH_LEF = """VERSION 5.8 ;
UNITS
  DATABASE MICRONS 1000 ;
END UNITS
LAYER TopMetal2
  TYPE ROUTING ;
  DIRECTION HORIZONTAL ;
  PITCH 4 ;
  WIDTH 2 ;
  SPACING 2 ;
END TopMetal2
END LIBRARY
"""


def run(command):
    result = subprocess.run([sys.executable, *command], capture_output=True, text=True)
    return result.returncode, result.stdout


class Tm2Spacing(unittest.TestCase):
    """Lines given as (x1, y1, x2, y2) in microns on TopMetal2."""

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.map = os.path.join(self.folder.name, "layers.map")
        with open(self.map, "w") as handle:
            handle.write(LAYER_MAP)

    def tearDown(self):
        self.folder.cleanup()

    def gds(self, lines, layer=(134, 0)):
        layout = db.Layout()
        layout.dbu = 0.001
        top = layout.create_cell("trk_top")
        index = layout.layer(*layer)
        for line in lines:
            top.shapes(index).insert(db.DBox(*line))
        path = os.path.join(self.folder.name, "top.gds")
        layout.write(path)
        return run([CHECK_TM2, "--gds", path, "--layer-map", self.map])

    def test_wide_lines_apart(self):
        code, text = self.gds([(0, 0, 200, 10), (0, 15, 200, 25)])
        self.assertEqual(code, 0, text)
        self.assertIn("closest neighbour of a wide line over a run of more than 50 um: 5.000 um", text)

    def test_wide_lines_close(self):
        code, text = self.gds([(0, 0, 200, 10), (0, 14.5, 200, 24.5)])
        self.assertEqual(code, 1, text)
        self.assertIn("violation: space 4.500 um, run 200.0 um", text)

    def test_wide_line_beside_narrow_line(self):
        code, text = self.gds([(0, 0, 200, 10), (20, 14, 120, 17)])
        self.assertEqual(code, 1, text)
        self.assertIn("run 100.0 um", text)

    def test_short_run(self):
        code, text = self.gds([(0, 0, 200, 10), (0, 14, 50, 24)])
        self.assertEqual(code, 0, text)

    def test_narrow_lines_close(self):
        code, text = self.gds([(0, 0, 200, 5), (0, 8, 200, 13)])
        self.assertEqual(code, 0, text)
        self.assertIn("0 wider than 5 um", text)

    def test_notch_of_one_line(self):
        code, text = self.gds([(0, 0, 200, 10), (0, 14, 200, 24), (190, 0, 200, 24)])
        self.assertEqual(code, 1, text)

    def test_other_layer_only(self):
        code, text = self.gds([(0, 0, 200, 10)], layer=(126, 0))
        self.assertEqual(code, 1, text)
        self.assertIn("cannot check", text)

    def test_def_stripes(self):
        lef = os.path.join(self.folder.name, "tech.lef")
        with open(lef, "w") as handle:
            handle.write(TECH_LEF)
        path = os.path.join(self.folder.name, "trk_top.def")
        with open(path, "w") as handle:
            handle.write("""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN trk_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 300000 300000 ) ;
SPECIALNETS 2 ;
- VDD ( * VDD ) + USE POWER
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 20000 ) ( 150000 20000 ) ;
- VSS ( * VSS ) + USE GROUND
  + ROUTED TopMetal2 10000 + SHAPE STRIPE ( 0 34500 ) ( 150000 34500 ) ;
END SPECIALNETS
END DESIGN
""")
        code, text = run([CHECK_TM2, "--def", path, "--lef", lef, "--layer-map", self.map])
        self.assertEqual(code, 1, text)
        self.assertIn("violation: space 4.500 um, run 150.0 um", text)


class IrDrop(unittest.TestCase):
    """Results of every level and load, each within its share unless changed."""

    LOADS = ["shift", "mbist_first", "mbist_second", "mbist_all"]
    SRAMS = {"trk_part": {"mbist_first": 2, "mbist_second": 0, "mbist_all": 2},
             "trk_top": {"mbist_first": 0, "mbist_second": 8, "mbist_all": 8}}

    def setUp(self):
        self.folder = tempfile.TemporaryDirectory()
        self.limits = os.path.join(self.folder.name, "limits")
        os.makedirs(self.limits)
        for level, share in (("trk_part", 0.4), ("trk_top", 1.2)):
            with open(os.path.join(self.limits, f"{level}.limits.toml"), "w") as handle:
                handle.write(f'kind = "block"\n\n[limits]\nir_drop_pct = {share}\n')
        self.results = os.path.join(self.folder.name, "power")
        for level in self.SRAMS:
            for load in self.LOADS:
                facts = {"level": level, "load": load, "database": f"build/{level}/final/{level}.odb",
                         "parasitics": "extracted", "power_w": "0.02",
                         "drop_VDD_pct": "0.1", "drop_VSS_pct": "0.1"}
                if load == "shift":
                    facts.update(annotated_pins="1000", unannotated_pins="10", scan_flops="100",
                                 scan_flops_annotated="100", flop_toggles_per_cycle="0.5")
                else:
                    facts.update(srams_tested=str(self.SRAMS[level][load]))
                self.write(level, load, facts)

    def tearDown(self):
        self.folder.cleanup()

    def write(self, level, load, facts):
        folder = os.path.join(self.results, level)
        os.makedirs(folder, exist_ok=True)
        with open(os.path.join(folder, f"{load}.rpt"), "w") as handle:
            handle.write("".join(f"{name} {value}\n" for name, value in facts.items()))

    def change(self, level, load, **changes):
        path = os.path.join(self.results, level, f"{load}.rpt")
        with open(path) as handle:
            facts = dict(line.split(" ", 1) for line in handle.read().splitlines())
        facts.update({name: str(value) for name, value in changes.items()})
        self.write(level, load, facts)

    def check(self, *extra):
        return run([CHECK_IR, "--results", self.results, "--limits", self.limits, *extra])

    def test_within(self):
        code, text = self.check()
        self.assertEqual(code, 0, text)
        self.assertIn("ir drop: 0 judged drops over their share, 0 faults", text)

    def test_shift_over(self):
        self.change("trk_part", "shift", drop_VSS_pct=0.41)
        code, text = self.check()
        self.assertEqual(code, 1, text)
        self.assertIn("OVER", text)

    def test_group_over(self):
        self.change("trk_top", "mbist_second", drop_VDD_pct=1.3)
        code, text = self.check()
        self.assertEqual(code, 1, text)

    def test_all_sixteen_reported_only(self):
        self.change("trk_top", "mbist_all", drop_VDD_pct=1.3)
        code, text = self.check()
        self.assertEqual(code, 0, text)
        self.assertIn("over (reported only)", text)

    def test_limit_below_drop(self):
        code, text = self.check("--limit", "trk_top=0.05")
        self.assertEqual(code, 1, text)

    def test_missing_result(self):
        os.remove(os.path.join(self.results, "trk_top", "mbist_first.rpt"))
        code, text = self.check()
        self.assertEqual(code, 1, text)
        self.assertIn("no result", text)

    def test_unparsed_drop(self):
        self.change("trk_part", "mbist_all", drop_VDD_pct="nan%")
        code, text = self.check()
        self.assertEqual(code, 1, text)

    def test_missing_rail(self):
        path = os.path.join(self.results, "trk_part", "shift.rpt")
        with open(path) as handle:
            kept = [line for line in handle if not line.startswith("drop_VSS_pct")]
        with open(path, "w") as handle:
            handle.writelines(kept)
        code, text = self.check()
        self.assertEqual(code, 1, text)
        self.assertIn("no drop_VSS_pct", text)

    def test_shift_did_not_shift(self):
        self.change("trk_top", "shift", flop_toggles_per_cycle=0.02)
        code, text = self.check()
        self.assertEqual(code, 1, text)

    def test_activity_not_read(self):
        self.change("trk_part", "shift", annotated_pins=10, unannotated_pins=1000)
        code, text = self.check()
        self.assertEqual(code, 1, text)

    def test_srams_not_tested(self):
        self.change("trk_top", "mbist_all", srams_tested=0)
        code, text = self.check()
        self.assertEqual(code, 1, text)


if __name__ == "__main__":
    unittest.main()
