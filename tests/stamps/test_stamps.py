"""Stage reuse by content (flow/stamps.py) on a copy of the repository.

Each case stamps a fake build folder, changes one committed file of the copy,
and checks which stage results the script removes and that unchanged files
get their stamped dates back. The last case gives it a broken stamp file,
which must stop it.
"""

import os
import shutil
import subprocess
import sys
import tempfile
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))

RESULTS = {
    "nce_slice": ["1_synth.odb", "2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_1_grt.odb",
                  "5_route.odb", "6_final.odb", "nce_slice.lef", "nce_slice_fast.lib", "mem.json"],
    "nce_top": ["1_synth.odb", "2_floorplan.odb", "3_place.odb", "4_cts.odb", "5_1_grt.odb",
                "5_2_route.odb", "5_route.odb", "6_1_fill.odb", "6_1_swaps.tcl", "6_final.odb",
                "6_views.sdc", "nce_top.lef", "nce_top_slow.lib"],
}


class StampsTest(unittest.TestCase):

    def setUp(self):
        self.tmp = tempfile.mkdtemp()
        self.repo = os.path.join(self.tmp, "repo")
        files = subprocess.run(["git", "-C", ROOT, "ls-files", "--cached", "--others", "--exclude-standard"], check=True, capture_output=True,
                               text=True).stdout.split()
        for f in files:
            if f.split("/")[0] in ("flow", "rtl", "constraints") or f == "Makefile":
                os.makedirs(os.path.dirname(os.path.join(self.repo, f)) or self.repo, exist_ok=True)
                shutil.copy(os.path.join(ROOT, f), os.path.join(self.repo, f))
        git = ["git", "-C", self.repo, "-c", "user.name=t", "-c", "user.email=t@t"]
        subprocess.run(git + ["init", "-q"], check=True)
        subprocess.run(git + ["add", "."], check=True)
        subprocess.run(git + ["commit", "-qm", "copy"], check=True)
        self.build = os.path.join(self.tmp, "build")
        for level, names in RESULTS.items():
            d = self.results(level)
            os.makedirs(d)
            for n in names:
                open(os.path.join(d, n), "w").close()
            os.makedirs(self.logs(level))
            open(os.path.join(self.logs(level), "6_report.log"), "w").close()
        self.run_stamps()

    def tearDown(self):
        shutil.rmtree(self.tmp)

    def results(self, level):
        return os.path.join(self.build, level, "results", "asap7", level, "base")

    def logs(self, level):
        return os.path.join(self.build, level, "logs", "asap7", level, "base")

    def run_stamps(self, check=True):
        return subprocess.run([sys.executable, os.path.join(self.repo, "flow", "stamps.py"), self.build],
                              capture_output=True, text=True, check=check)

    def left(self, level):
        return sorted(os.listdir(self.results(level)))

    def edit(self, path, old, new):
        p = os.path.join(self.repo, path)
        with open(p) as f:
            text = f.read()
        self.assertIn(old, text)
        with open(p, "w") as f:
            f.write(text.replace(old, new, 1))

    def test_unchanged_files_get_their_dates_back(self):
        p = os.path.join(self.repo, "rtl", "nce_slice.sv")
        stamped = os.stat(p).st_mtime_ns
        os.utime(p, ns=(stamped + 10**12, stamped + 10**12))
        self.run_stamps()
        self.assertEqual(os.stat(p).st_mtime_ns, stamped)
        self.assertEqual(self.left("nce_top"), sorted(RESULTS["nce_top"]))
        self.assertEqual(self.left("nce_slice"), sorted(RESULTS["nce_slice"]))

    def test_final_report_hook_restarts_the_top_at_its_final_report(self):
        # The final report's target is its log: it goes with the results,
        # and the fill stage's results stay
        self.edit("flow/scripts/top_final_report.tcl", "# Setup swaps", "# Setup swaps,")
        self.run_stamps()
        left = self.left("nce_top")
        self.assertIn("6_1_fill.odb", left)
        self.assertIn("6_1_swaps.tcl", left)
        self.assertNotIn("6_final.odb", left)
        self.assertNotIn("nce_top.lef", left)
        self.assertFalse(os.path.exists(os.path.join(self.logs("nce_top"), "6_report.log")))
        self.assertTrue(os.path.exists(os.path.join(self.logs("nce_slice"), "6_report.log")))

    def test_final_report_log_without_final_database_goes(self):
        os.remove(os.path.join(self.results("nce_top"), "6_final.odb"))
        self.run_stamps()
        self.assertFalse(os.path.exists(os.path.join(self.logs("nce_top"), "6_report.log")))
        self.assertTrue(os.path.exists(os.path.join(self.logs("nce_slice"), "6_report.log")))
        self.assertIn("6_1_fill.odb", self.left("nce_top"))

    def test_route_eco_script_restarts_the_top_at_its_eco(self):
        self.edit("flow/scripts/hold_eco.tcl", "# Hold ECO", "# Hold ECO, edited")
        self.run_stamps()
        self.assertEqual(self.left("nce_top"), ["1_synth.odb", "2_floorplan.odb", "3_place.odb",
                                                "4_cts.odb", "5_1_grt.odb", "5_2_route.odb", "5_route.odb"])
        self.assertEqual(self.left("nce_slice"), sorted(RESULTS["nce_slice"]))

    def test_eco_variable_restarts_the_top_at_its_eco(self):
        self.edit("flow/nce_top/config.mk", "export NCE_ECO_CLOCK_SLEW_PS = ", "export NCE_ECO_CLOCK_SLEW_PS = 1")
        out = self.run_stamps().stdout
        self.assertIn("variable NCE_ECO_CLOCK_SLEW_PS", out)
        self.assertNotIn("6_1_fill.odb", self.left("nce_top"))
        self.assertIn("5_route.odb", self.left("nce_top"))

    def test_placement_variable_restarts_the_slice_at_placement(self):
        self.edit("flow/nce_slice/config.mk", "export PLACE_DENSITY = ", "export PLACE_DENSITY = 0")
        self.run_stamps()
        self.assertEqual(self.left("nce_slice"), ["1_synth.odb", "2_floorplan.odb", "mem.json"])
        self.assertEqual(self.left("nce_top"), sorted(RESULTS["nce_top"]))

    def test_spine_rtl_restarts_only_the_top(self):
        self.edit("rtl/nce_dealer.sv", "module", "// edited\nmodule")
        self.run_stamps()
        self.assertEqual(self.left("nce_top"), [])
        self.assertEqual(self.left("nce_slice"), sorted(RESULTS["nce_slice"]))

    def test_shared_script_restarts_both_levels(self):
        self.edit("flow/scripts/clock_groups.tcl", "\n", "\n# edited\n")
        self.run_stamps()
        self.assertEqual(self.left("nce_top"), ["1_synth.odb", "2_floorplan.odb", "3_place.odb"])
        self.assertEqual(self.left("nce_slice"), ["1_synth.odb", "2_floorplan.odb", "3_place.odb", "mem.json"])

    def test_makefile_targets_restart_nothing(self):
        self.edit("Makefile", "\nFORCE:\n", "\nFORCE:\n\nextra:\n\techo extra\n")
        self.run_stamps()
        self.assertEqual(self.left("nce_top"), sorted(RESULTS["nce_top"]))
        self.assertEqual(self.left("nce_slice"), sorted(RESULTS["nce_slice"]))

    def test_cells_kept_out_restart_both_levels(self):
        self.edit("Makefile", "DONT_USE_CELLS := ", "DONT_USE_CELLS := BUFx24_ASAP7_75t_R ")
        self.run_stamps()
        self.assertEqual(self.left("nce_top"), [])
        self.assertEqual(self.left("nce_slice"), ["mem.json"])

    def test_broken_stamp_file_stops_it(self):
        with open(os.path.join(self.build, "source_stamps.json"), "w") as f:
            f.write('{"files": {}}')
        result = self.run_stamps(check=False)
        self.assertNotEqual(result.returncode, 0)
        self.assertIn("not a stamp file", result.stderr)
        self.assertEqual(self.left("nce_top"), sorted(RESULTS["nce_top"]))


if __name__ == "__main__":
    unittest.main()
