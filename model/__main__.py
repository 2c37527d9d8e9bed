# Expected output of a stimulus file

import sys

from .casefile import read_stim, write_expected
from .havre_esp import run_case


def main(arguments):
    if len(arguments) not in (1, 2):
        print("usage: python3 -m model STIM_HEX [OUTPUT_DIRECTORY]")
        return 2
    result = run_case(read_stim(arguments[0]))
    print(f"segments {len(result.segment_cycles)}, cycles {sum(result.segment_cycles)}, "
          f"replies {len(result.replies)}, readouts {len(result.readouts)}, no-ops {result.noops}")
    for warning in result.warnings:
        print(f"warning: {warning}")
    if len(arguments) == 2:
        write_expected(arguments[1], result, "python3 -m model")
    return 0


sys.exit(main(sys.argv[1:]))
