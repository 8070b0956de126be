"""The [frozen] except check passes an equal list and fails a stale one, a
list naming a removed antenna diode, an unparsed report, a report without
its diode count and a missing file."""
import os
import subprocess
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
CHECK = os.path.join(ROOT, "scripts", "check_frozen_except.py")
CASES = os.path.join(ROOT, "tests", "cases", "frozen")


def run(config, eco):
    return subprocess.run([sys.executable, CHECK, "--config", os.path.join(CASES, config),
                           "--eco", os.path.join(CASES, eco)], capture_output=True, text=True)


class FrozenExceptTest(unittest.TestCase):
    def test_equal_list_passes(self):
        result = run("equal.toml", "eco.rpt")
        self.assertEqual(result.returncode, 0, result.stdout)

    def test_stale_list_fails(self):
        result = run("stale.toml", "eco.rpt")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("rebuffer100 removed by the ECO", result.stdout)
        self.assertIn("u_regs._0002_ under except", result.stdout)

    def test_removed_diode_under_except_fails(self):
        result = run("diode.toml", "eco.rpt")
        self.assertEqual(result.returncode, 1, result.stdout)
        self.assertIn("port_antenna_7 under except", result.stdout)
        self.assertIn("antenna diode", result.stdout)

    def test_report_without_diode_count_cannot_pass(self):
        result = run("equal.toml", "nodiodes.rpt")
        self.assertEqual(result.returncode, 2, result.stdout)

    def test_unparsed_report_cannot_pass(self):
        result = run("equal.toml", "unparsed.rpt")
        self.assertEqual(result.returncode, 2, result.stdout)

    def test_missing_report_cannot_pass(self):
        result = run("equal.toml", "absent.rpt")
        self.assertEqual(result.returncode, 2, result.stdout)


if __name__ == "__main__":
    unittest.main()
