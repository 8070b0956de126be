"""The routed-layout check passes good reports and fails a slack miss, a
printed -0.000, a loose supply pin, an unrouted net, a missing scene, an
unparsed line and a missing report."""
import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_routed.py")
CASES = os.path.join(ROOT, "tests", "cases", "routed")


def run(kind, case):
    return subprocess.run([sys.executable, CHECK, "--kind", kind, os.path.join(CASES, case)],
                          capture_output=True, text=True)


class RoutedTest(unittest.TestCase):
    def test_good_reports_pass(self):
        for kind in ("slack", "supply", "nets"):
            result = run(kind, "good")
            self.assertEqual(result.returncode, 0, result.stdout)
            self.assertIn("PASS", result.stdout)

    def test_setup_miss_fails(self):
        result = run("slack", "setup_miss")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("capture_slow setup -0.249 ns", result.stdout)

    def test_negative_zero_fails(self):
        result = run("slack", "negative_zero")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("func_fast hold -0.000 ns", result.stdout)

    def test_loose_supply_pin_fails(self):
        result = run("supply", "loose")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("u_regs._1239_/VDD", result.stdout)

    def test_unrouted_net_fails(self):
        result = run("nets", "unrouted")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("smp_l5_q[0]", result.stdout)

    def test_missing_scene_cannot_pass(self):
        result = run("slack", "missing_scene")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("shift_typ", result.stdout)

    def test_unparsed_line_cannot_pass(self):
        result = run("slack", "unparsed")
        self.assertEqual(result.returncode, 2, result.stdout)
        self.assertIn("unparsed line", result.stdout)

    def test_missing_report_cannot_pass(self):
        for kind in ("supply", "nets"):
            result = run(kind, "missing")
            self.assertEqual(result.returncode, 2, result.stdout)
            self.assertIn("missing", result.stdout)


if __name__ == "__main__":
    unittest.main()
