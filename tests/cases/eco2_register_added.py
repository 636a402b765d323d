#!/usr/bin/env python3
# Writes a damaged copy of release 1.5's synthesized netlist for the register comparison: the applied HOLD bit is
# sampled once more in the solver, as a patch that registered it again on clk_d4 would do, and the IRQ_ENABLE
# register is lost.
# expect: u_solver.hold_sampled$_DFFE_PP_
# expect: u_ahb_regs.irq_enable$_DFFE_PP_
import re
import sys

SOURCE = r"\u_frame_seq.hold$_DFFE_PP_"
ADDED = r"\u_solver.hold_sampled$_DFFE_PP_"
REMOVED = r"\u_ahb_regs.irq_enable$_DFFE_PP_"

if len(sys.argv) != 3:
    sys.exit("usage: eco2_register_added.py NETLIST OUTPUT")
with open(sys.argv[1]) as handle:
    text = handle.read()


def instance(name):
    found = list(re.finditer(r"^[ \t]*\w+[ \t]+%s[ \t]+\([^;]*;\n" % re.escape(name), text, re.M))
    if len(found) != 1:
        sys.exit(f"eco2_register_added: {name} found {len(found)} times")
    return found[0]


# ADDED REGISTER
# Same cell, clock and data as the applied HOLD bit, with an output of its own.
source = instance(SOURCE)
copy = source.group(0).replace(SOURCE, ADDED, 1)
copy = re.sub(r"\.QN\([^()]*\)", ".QN(hold_sampled_unused)", copy)
text = text[:source.end()] + copy + text[source.end():]

# REMOVED REGISTER
removed = instance(REMOVED)
text = text[:removed.start()] + text[removed.end():]

with open(sys.argv[2], "w") as handle:
    handle.write(text)
