#!/usr/bin/env python3
# Faulty copies of the RTL and the testbench for the four-state bench check

import shutil
import sys
from pathlib import Path

RELEASE_WINDOW = "$realtime + 2.5 * period_ns <= byte7_time && $realtime + 3.5 * period_ns > byte7_time"
RELEASE_LATE = "$realtime + 1.5 * period_ns <= byte7_time && $realtime + 2.5 * period_ns > byte7_time"


def replace_all(path, old, new, count):
    text = path.read_text()
    if text.count(old) != count:
        sys.exit(f"bench_4state_faults: {path} holds {text.count(old)} of '{old}', expected {count}")
    path.write_text(text.replace(old, new))


def assert_reset(case):
    # The three buffer stage checks held off only by a low reset, not by an unknown one
    copy = case / "m13_buffer_stage.sv"
    shutil.copy("rtl/m13_buffer_stage.sv", copy)
    replace_all(copy, "disable iff (rst_n !== 1'b1)", "disable iff (!rst_n)", 3)
    print(f"fault: {copy} holds its checks off only while the reset is low")
    print(f"fault: swap rtl/m13_buffer_stage.sv={copy}")
    print("fault: inc")
    print("fault: expected bench_4state: 0 of")


def release_late(case):
    # The core reset of the core_reset run released one cycle too late for its access
    for source in Path("tb").glob("m13_rx_tb*.sv*"):
        shutil.copy(source, case / source.name)
    replace_all(case / "m13_rx_tb_tests.svh", RELEASE_WINDOW, RELEASE_LATE, 1)
    print(f"fault: {case / 'm13_rx_tb_tests.svh'} releases the core reset before an access one cycle late")
    print(f"fault: swap tb/m13_rx_tb.sv={case / 'm13_rx_tb.sv'}")
    print(f"fault: inc {case}")
    print("fault: expected first access after the core reset is not timed as intended")


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: bench_4state_faults.py assert_reset|release_late CASE_DIR")
    fault, case = sys.argv[1], Path(sys.argv[2])
    shutil.rmtree(case, ignore_errors=True)
    case.mkdir(parents=True)
    if fault == "assert_reset":
        assert_reset(case)
    elif fault == "release_late":
        release_late(case)
    else:
        sys.exit(f"bench_4state_faults: unknown fault {fault}")


if __name__ == "__main__":
    main()
