# Model test harness

import os
import sys

os.environ.setdefault("OMP_NUM_THREADS", "2")
os.environ.setdefault("OPENBLAS_NUM_THREADS", "2")

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__))))
sys.path.insert(0, os.path.join(ROOT, "model"))


class Checker:
    def __init__(self, title):
        self.passed = 0
        self.failed = 0
        self.broken = "--broken" in sys.argv
        print(f"{title}{' (broken variant)' if self.broken else ''}")

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
            print(f"  pass  {name}{'  ' + detail if detail else ''}")
        else:
            self.failed += 1
            print(f"  FAIL  {name}{'  ' + detail if detail else ''}")
        return condition

    def finish(self):
        print(f"{self.passed} passed, {self.failed} failed")
        sys.exit(1 if self.failed or not self.passed else 0)
