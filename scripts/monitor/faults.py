"""Faults planted in a copy of the RTL, each of which a monitor (by "monitor") or the
bench itself (by "bench") must report in the runs listed."""

import os

FAULTS = {
    # a later row's write no longer drops a window that still needs the word
    "overwrite": {
        "file": "trac_sched.sv",
        "edits": [("      overwritten = wr_event & entry_passed[entry]",
                   "      overwritten = 1'b0 & wr_event & entry_passed[entry]")],
        "runs": ["+test=backpressure"],
        "by": "monitor",
    },
    # a window predicted after a later row has begun is filled as passed
    "late": {
        "file": "trac_sched.sv",
        "edits": [("assign fill_late = fill_now & fill_passed;", "assign fill_late = 1'b0;"),
                  ("assign fill_take = fill_now & ~fill_passed;", "assign fill_take = fill_now;"),
                  ("passed    <= 1'b0;", "passed    <= fill_passed;")],
        "runs": ["+test=races"],
        "by": "monitor",
    },
    # DROP_COUNT wraps past 65,535
    "drop-wraps": {
        "file": "trac_regs.sv",
        "edits": [("    end else if (drop_sum[16]) begin",
                   "    end else if (1'b0 & drop_sum[16]) begin")],
        "runs": ["+test=saturation"],
        "by": "bench",
    },
    # REJECT_COUNT wraps past 65,535
    "reject-wraps": {
        "file": "trac_regs.sv",
        "edits": [("    end else if (reject_count != 16'hffff) begin",
                   "    end else if (1'b1 | (reject_count != 16'hffff)) begin")],
        "runs": ["+test=saturation"],
        "by": "bench",
    },
    # the drops of a cycle win over a DROP_COUNT write in the same cycle
    "drop-step-wins": {
        "file": "trac_regs.sv",
        "edits": [("    if (rst | write_drop) begin",
                   "    if (rst | (write_drop & (drop_pending == 5'd0))) begin")],
        "runs": ["+test=host"],
        "by": "monitor",
    },
    # an ERRORS write of 1 wins over the row error found in the same cycle
    "error-clear-wins": {
        "file": "trac_regs.sv",
        "edits": [("      error_line <= line_pending | (error_line & ~(write_errors & request_wdata[0]));",
                   "      error_line <= (line_pending | error_line) & ~(write_errors & request_wdata[0]);")],
        "runs": ["+test=host"],
        "by": "monitor",
    },
}


def plant(name, rtl_dir):
    fault = FAULTS[name]
    path = os.path.join(rtl_dir, fault["file"])
    text = open(path).read()
    for old, new in fault["edits"]:
        if text.count(old) != 1:
            raise SystemExit(f"MONITOR FAIL: fault {name} does not match {fault['file']} once")
        text = text.replace(old, new)
    open(path, "w").write(text)
