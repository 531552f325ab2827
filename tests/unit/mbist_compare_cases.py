#!/usr/bin/env python3
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import mbist_model  # noqa: E402

# compares of one test, as the specification counts them: 640 of the pilot memory, 2,560 of each 256-word memory
COMPARES = [2560, 2560, 640, 2560, 2560]


def main():
    _, start_to_status, _ = mbist_model.test_cycles()
    for name, checks in mbist_model.settings():
        signature, fail, _, results = mbist_model.run_test(checks)
        compares = [result.compares for result in results]
        if compares != COMPARES:
            raise SystemExit(f"{name}: the model counts {compares} compares, the specification {COMPARES}")
        mismatches = [result.mismatches for result in results]
        fields = [checks, f"{signature:04X}", f"{fail:02X}", start_to_status] + compares + mismatches
        print(" ".join(str(field) for field in fields))
    return 0


if __name__ == "__main__":
    sys.exit(main())
