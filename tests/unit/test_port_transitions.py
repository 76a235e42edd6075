"""Output transition check on small hand-written libraries"""

import os
import subprocess
import sys
import tempfile
import unittest

SCRIPT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "checks", "port_transitions.py")

# Load first, in fF and ps. At 10 fF the worst input transition gives 110 ps.
FEMTO = """
library (small) {
  time_unit : "1ps";
  capacitive_load_unit (1,ff);
  lu_table_template (load_slew) {
    variable_1 : total_output_net_capacitance;
    variable_2 : input_net_transition;
    index_1 ("5, 20");
    index_2 ("10, 100");
  }
  cell (small) {
    pin (clk) { direction : input; clock : true; capacitance : 1.0; }
    pin (data_out) {
      direction : output;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        rise_transition (load_slew) {
          values ("50, 80", \\
                  "110, 170");
        }
        fall_transition (load_slew) {
          values ("40, 60", "90, 120");
        }
      }
    }
  }
}
"""

# Load second, in pF and ns. At 0.01 pF the rows give 200 and 402 ps.
PICO = """
library (small) {
  time_unit : "1ns";
  capacitive_load_unit (1,pf);
  lu_table_template (slew_load) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("0.01, 0.1");
    index_2 ("0.005, 0.02");
  }
  cell (small) {
    pin (clk) { direction : input; clock : true; }
    bus (scan_out) {
      bus_type : scan_out;
      direction : output;
      pin (scan_out[23]) {
        timing () {
          related_pin : "clk";
          rise_transition (slew_load) {
            values ("0.1, 0.4", "0.3, 0.606");
          }
        }
      }
      pin (scan_out[22]) {
        timing () {
          related_pin : "clk";
          rise_transition (slew_load) {
            values ("0.05, 0.1", "0.06, 0.12");
          }
        }
      }
    }
  }
}
"""


def run(text, *options):
    with tempfile.TemporaryDirectory() as folder:
        path = os.path.join(folder, "small.lib")
        if text is not None:
            with open(path, "w") as out:
                out.write(text)
        done = subprocess.run([sys.executable, SCRIPT, path, *options], capture_output=True, text=True)
    return done.returncode, done.stdout


class PortTransitions(unittest.TestCase):
    def test_pass(self):
        code, out = run(FEMTO)
        self.assertEqual(code, 0, out)
        self.assertIn("PASS  1 output pins read, 0 over 320 ps, worst data_out at 110.0 ps", out)

    def test_over_limit(self):
        code, out = run(PICO)
        self.assertEqual(code, 1, out)
        self.assertIn("FAIL  scan_out[23]: 402.0 ps at 10 fF, limit 320 ps", out)
        self.assertNotIn("scan_out[22]:", out)
        self.assertIn("2 output pins read, 1 over 320 ps", out)

    def test_options(self):
        self.assertEqual(run(PICO, "--limit-ps", "410")[0], 0)
        code, out = run(FEMTO, "--load-ff", "20", "--limit-ps", "150")
        self.assertEqual(code, 1, out)
        self.assertIn("data_out: 170.0 ps at 20 fF", out)

    def test_malformed_table(self):
        for broken in ('"110, x");', '"110");', '"110, 170, 190");'):
            with self.subTest(values=broken):
                code, out = run(FEMTO.replace('"110, 170");', broken))
                self.assertEqual(code, 1, out)
                self.assertNotIn("PASS", out)
        code, out = run(FEMTO.replace('"110, 170");', '"110, 170";'))
        self.assertEqual(code, 1, out)

    def test_missing_template(self):
        code, out = run(FEMTO.replace("rise_transition (load_slew)", "rise_transition (other)"))
        self.assertEqual(code, 1, out)
        self.assertIn("template 'other' not defined", out)

    def test_no_output(self):
        code, out = run(FEMTO.replace("direction : output", "direction : input"))
        self.assertEqual(code, 1, out)
        self.assertIn("no output pin", out)

    def test_no_transition_table(self):
        code, out = run(FEMTO.replace("rise_transition", "cell_rise").replace("fall_transition", "cell_fall"))
        self.assertEqual(code, 1, out)
        self.assertIn("without a transition table", out)

    def test_missing_file(self):
        code, out = run(None)
        self.assertEqual(code, 1, out)
        self.assertIn("not found", out)


if __name__ == "__main__":
    unittest.main()
