"""Faults planted in a copy of the RTL, each of which a monitor (by "monitor") or the
bench itself (by "bench") must report in the runs listed."""

import os

FAULTS = {
    # a later row's write no longer drops a window that still needs the word
    "overwrite": {
        "file": "trac_sched.sv",
        "old": "      overwritten = wr_event & entry_passed[entry]",
        "new": "      overwritten = 1'b0 & wr_event & entry_passed[entry]",
        "runs": ["+test=backpressure"],
        "by": "monitor",
    },
}


def plant(name, rtl_dir):
    fault = FAULTS[name]
    path = os.path.join(rtl_dir, fault["file"])
    text = open(path).read()
    if text.count(fault["old"]) != 1:
        raise SystemExit(f"MONITOR FAIL: fault {name} does not match {fault['file']} once")
    open(path, "w").write(text.replace(fault["old"], fault["new"]))
