"""Top variant that a check judges, chosen as in checks/variant.sh."""

import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
BUILD = os.path.join(ROOT, "build")


class Variant:
    def __init__(self, label):
        self.label = label
        self.name = os.environ.get("NCE_TOP_VARIANT") or "base"
        self.top_results = os.path.join(BUILD, "nce_top/results/asap7/nce_top", self.name)
        self.slice_results = os.path.join(BUILD, "nce_slice/results/asap7/nce_slice/base")
        self.outputs = BUILD
        if self.name == "base":
            return
        if not re.fullmatch(r"[a-z][a-z0-9]*", self.name):
            print(f"{label} FAIL: top variant '{self.name}' is not a flow variant name")
            sys.exit(1)
        self.outputs = os.path.join(BUILD, self.name)
        print(f"{label} variant {self.name}: top results {self.top_results}, outputs {self.outputs}")

    # A variant's top database or netlist must be one of its own results
    def check_top_input(self, path):
        if self.name != "base" and not os.path.realpath(path).startswith(os.path.realpath(self.top_results) + os.sep):
            print(f"{self.label} FAIL: {path} is not in the results of top variant {self.name} ({self.top_results})")
            sys.exit(1)
