#!/usr/bin/env python3
# Writes a damaged copy of a register map: u_ahb_regs.hold is left out, so its bound spare flop is unscanned and not
# listed, and the solver's update register, which is in a chain, is listed as unscanned.
# expect: 1 unscanned flops not listed
# expect: which is in a chain
import re
import sys
from pathlib import Path

if len(sys.argv) != 3:
    sys.exit("usage: register_map_chain_bad.py REGISTER_MAP OUT_FILE")
registers, count = re.subn(r"^register u_ahb_regs\.hold .*\n", "", Path(sys.argv[1]).read_text(), flags=re.M)
if count != 1:
    sys.exit("register_map_chain_bad: u_ahb_regs.hold is not mapped")
registers += "register u_solver.update u_solver.update$_DFF_P_ same clk_d4\n"
Path(sys.argv[2]).write_text(registers)
