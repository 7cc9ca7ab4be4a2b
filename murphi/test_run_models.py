#!/usr/bin/env python3
# Tests of the model runner

import os
import stat
import subprocess
import sys
import tempfile
import unittest

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, HERE)

import run_models  # noqa: E402

PASS_OUTPUT = """Memory usage:

\t* The size of each state is 18 bits (rounded up to 3 bytes).

Progress Report:

\tcover "duplicate waits" hit 12 times

==========================================================================

Status:

\tNo error found.

State Space Explored:

\t469724 states, 2837271 rules fired in 17s.
"""

ASSERT_OUTPUT = """Progress Report:

The following is the error trace for the error:

\tAssertion failed: build/pipeline.m:389.3-59: host trigger executed twice

Startstate "power on" fired.
End of the error trace.

Status:

\t1 error(s) found.

State Space Explored:

\t105 states, 220 rules fired in 0s.
"""

INVARIANT_OUTPUT = ASSERT_OUTPUT.replace(
    "Assertion failed: build/pipeline.m:389.3-59: host trigger executed twice",
    'invariant "host view of the active bank matches the core" failed')

LIVENESS_OUTPUT = """Progress Report:

trying to prove remaining liveness constraints...
\t 17 constraints remaining
\tliveness property "host can always finish" violated:
Startstate "power on" fired.

Status:

\t1 error(s) found.

State Space Explored:

\t83862 states, 300000 rules fired in 3s.
"""

COVER_OUTPUT = """Progress Report:

\tcover "gate reset while a commit is pending" not hit
\tcover "gate reset while the inactive bank is half-written" not hit

Status:

\t2 error(s) found.

State Space Explored:

\t1000 states, 4000 rules fired in 0s.
"""


class ParseTest(unittest.TestCase):

    def test_pass(self):
        self.assertEqual(run_models.parse_output(PASS_OUTPUT), (469724, 2837271, []))

    def test_assertion(self):
        states, rules, failures = run_models.parse_output(ASSERT_OUTPUT)
        self.assertEqual((states, failures), (105, ["host trigger executed twice"]))

    def test_invariant(self):
        _, _, failures = run_models.parse_output(INVARIANT_OUTPUT)
        self.assertEqual(failures, ["host view of the active bank matches the core"])

    def test_liveness(self):
        _, _, failures = run_models.parse_output(LIVENESS_OUTPUT)
        self.assertEqual(failures, ["host can always finish"])

    def test_cover(self):
        _, _, failures = run_models.parse_output(COVER_OUTPUT)
        self.assertEqual(failures, [
            "cover not hit: gate reset while a commit is pending",
            "cover not hit: gate reset while the inactive bank is half-written"])

    def test_truncated_output_fails(self):
        with self.assertRaises(run_models.RunError):
            run_models.parse_output(PASS_OUTPUT.split("State Space")[0])

    def test_no_verdict_fails(self):
        with self.assertRaises(run_models.RunError):
            run_models.parse_output(PASS_OUTPUT.replace("No error found.", ""))

    def test_two_verdicts_fail(self):
        with self.assertRaises(run_models.RunError):
            run_models.parse_output(PASS_OUTPUT + "\t1 error(s) found.\n")

    def test_error_without_property_fails(self):
        text = ASSERT_OUTPUT.replace("The following is the error trace for the error:", "")
        with self.assertRaises(run_models.RunError):
            run_models.parse_output(text)

    def test_pass_with_failure_line_fails(self):
        with self.assertRaises(run_models.RunError):
            run_models.parse_output(PASS_OUTPUT + '\tcover "x" not hit\n')


class JudgeTest(unittest.TestCase):

    def test_good_model_passes(self):
        self.assertTrue(run_models.judge("pass", [])[0])

    def test_good_model_with_counterexample_fails(self):
        self.assertFalse(run_models.judge("pass", ["host can always finish"])[0])

    def test_broken_variant_that_passes_fails(self):
        self.assertFalse(run_models.judge(["two stages own one request"], [])[0])

    def test_broken_variant_with_expected_failure(self):
        self.assertTrue(run_models.judge(["a", "b"], ["b", "a"])[0])

    def test_broken_variant_with_other_failure_fails(self):
        self.assertFalse(run_models.judge(["a"], ["host ran out of sequence numbers"])[0])

    def test_broken_variant_with_missing_failure_fails(self):
        self.assertFalse(run_models.judge(["a", "b"], ["a"])[0])


class VariantTest(unittest.TestCase):

    MODEL = "const\n  FAULT: F_NONE;\n  SEQS: 2 + 3 * ROUNDS;\ntype\n  seq_t: 0..SEQS;\n"

    def test_constant_replaced(self):
        text = run_models.make_variant(self.MODEL, {"FAULT": "F_NO_STALL", "SEQS": "4"})
        self.assertIn("  FAULT: F_NO_STALL;\n", text)
        self.assertIn("  SEQS: 4;\n", text)
        self.assertIn("seq_t: 0..SEQS;", text)

    def test_missing_constant_fails(self):
        with self.assertRaises(run_models.RunError):
            run_models.make_variant(self.MODEL, {"ROUNDS": "2"})

    def test_repeated_constant_fails(self):
        with self.assertRaises(run_models.RunError):
            run_models.make_variant(self.MODEL + "  FAULT: F_NONE;\n", {"FAULT": "1"})

    def test_every_run_names_existing_constants(self):
        for run in run_models.RUNS:
            with open(os.path.join(HERE, run["model"])) as handle:
                run_models.make_variant(handle.read(), run["set"])


def write_script(folder, name, body):
    path = os.path.join(folder, name)
    with open(path, "w") as handle:
        handle.write("#!/bin/sh\n" + body + "\n")
    os.chmod(path, os.stat(path).st_mode | stat.S_IEXEC)


class ToolTest(unittest.TestCase):
    """Run the runner against stand-in tools on a private PATH."""

    RUN = {"name": "messages/stand-in", "model": "messages.m", "set": {}, "expect": "pass"}

    def setUp(self):
        self.folder = tempfile.mkdtemp()
        self.tools = os.path.join(self.folder, "bin")
        os.mkdir(self.tools)
        self.path = os.environ["PATH"]
        os.environ["PATH"] = self.tools

    def tearDown(self):
        os.environ["PATH"] = self.path

    def fake_tools(self, verifier):
        # The stand-in compiler installs the stand-in verifier as its output
        write_script(self.tools, "rumur", "exit 0")
        verifier_path = os.path.join(self.folder, "verifier")
        write_script(self.folder, "verifier", verifier)
        write_script(self.tools, "cc",
                     'while [ "$1" != "-o" ]; do shift; done\n/bin/cp %s "$2"' % verifier_path)

    def test_missing_rumur_fails(self):
        write_script(self.tools, "cc", "exit 0")
        with self.assertRaisesRegex(run_models.RunError, "rumur is not installed"):
            run_models.run_one(self.RUN, self.folder, 10, 1)

    def test_missing_compiler_fails(self):
        write_script(self.tools, "rumur", "exit 0")
        with self.assertRaisesRegex(run_models.RunError, "cc is not installed"):
            run_models.run_one(self.RUN, self.folder, 10, 1)

    def test_time_out_fails(self):
        self.fake_tools("/bin/sleep 5")
        with self.assertRaisesRegex(run_models.RunError, "timed out"):
            run_models.run_one(self.RUN, self.folder, 1, 1)

    def test_crash_fails(self):
        self.fake_tools("exit 139")
        with self.assertRaises(run_models.RunError):
            run_models.run_one(self.RUN, self.folder, 10, 1)

    def test_exit_code_must_match_output(self):
        output = os.path.join(self.folder, "pass.txt")
        with open(output, "w") as handle:
            handle.write(PASS_OUTPUT)
        self.fake_tools("/bin/cat %s; exit 1" % output)
        with self.assertRaisesRegex(run_models.RunError, "exit code"):
            run_models.run_one(self.RUN, self.folder, 10, 1)

    def test_stand_in_pass(self):
        output = os.path.join(self.folder, "pass.txt")
        with open(output, "w") as handle:
            handle.write(PASS_OUTPUT)
        self.fake_tools("/bin/cat %s" % output)
        states, _, _, failures = run_models.run_one(self.RUN, self.folder, 10, 1)
        self.assertEqual((states, failures), (469724, []))


class CommandTest(unittest.TestCase):

    def test_unknown_run_fails(self):
        result = subprocess.run([sys.executable, os.path.join(HERE, "run_models.py"),
                                 "--only", "no-such-run"], capture_output=True, text=True)
        self.assertNotEqual(result.returncode, 0)


if __name__ == "__main__":
    unittest.main()
