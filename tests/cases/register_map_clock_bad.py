#!/usr/bin/env python3
# Writes a damaged copy of a binding and register map: an unused spare flop, whose clock pin is still on its tie net,
# is bound and mapped as a register, and u_frame_seq.hold is mapped to clk_d4 although its flop is on a clk_d2 leaf.
# expect: without a clock
# expect: clocked by clk_d2, not clk_d4
import re
import sys
from pathlib import Path

if len(sys.argv) != 4:
    sys.exit("usage: register_map_clock_bad.py SPARE_BINDING REGISTER_MAP OUT_DIR")
binding = Path(sys.argv[1]).read_text()
registers = Path(sys.argv[2]).read_text()
out_dir = Path(sys.argv[3])

# TIED FLOP
bound = set(re.findall(r"^cell \S+ \S+ (\S+) \S+$", binding, re.M))
spare = next((f"spare_g{number:02d}_dff1" for number in range(100) if f"spare_g{number:02d}_dff1" not in bound), None)
if spare is None:
    sys.exit("register_map_clock_bad: no spare flop left unbound")
binding += f"cell hold_tied SDFHx1_ASAP7_75t_R {spare} {spare.rsplit('_', 1)[0]}\n"
registers += f"register u_frame_seq.staged[62] {spare} same clk_d2\n"

# WRONG DOMAIN
registers, count = re.subn(r"^(register u_frame_seq\.hold \S+ \S+) clk_d2$", r"\1 clk_d4", registers, flags=re.M)
if count != 1:
    sys.exit("register_map_clock_bad: u_frame_seq.hold is not mapped to clk_d2")

out_dir.mkdir(parents=True, exist_ok=True)
(out_dir / "spare_binding.txt").write_text(binding)
(out_dir / "register_map.txt").write_text(registers)
