# Release 1.3: the read error bit as a functional ECO on release 1.2's final
# database. make eco-tree writes the patched copy of the RTL and the bench;
# the faults of the own checks are planted in release 1.2's build.
include = ["signoff/gumiho_ann.limits.toml", "signoff/gumiho_ann.shared.toml", "signoff/gumiho_ann.bumps.toml", "signoff/faults.toml"]
name = "gumiho_ann_eco"
design = "eco/design.json"

# make signoff points both at the clean checkout's build
[vars]
results = "build/flow/results/asap7/gumiho_ann/lanes4"
eco = "build/flow/results/asap7/gumiho_ann/lanes4_eco"
ecolog = "build/flow/logs/asap7/gumiho_ann/lanes4_eco/5_5_read_error.log"

[files]
synth = "$eco/1_2_yosys.v"
odb = "$eco/6_final.odb"
gds = "$eco/6_final.gds"

# The read error register drives m_result_tdata[62] and [126] in place of
# their tie cells. Passing one flop from each chain to the next to keep the
# chains equal leaves four hold cells of the old scan paths driving nothing,
# and they are removed. The register is the one new clock sink.
[frozen]
start = "$results/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["_183635__18", "_183643__26", "hold15707", "hold18054", "hold21386", "hold23557", "u_result_stream.read_error_q$_SDFFE_PN0P_"]
reason = "tie cells of the two result bits that the new register drives, hold cells of scan paths that the chain balancing left unloaded, and the new register's clock pin"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 50

# The pins and outline are release 1.2's, so the ECO's LEF is compared with
# release 1.2's committed one.
[[rebuilt]]
committed = "views/gumiho_ann.lef"
built = "build/handoff_eco/gumiho_ann.lef"

[[rebuilt]]
committed = "views/eco/gumiho_ann_*.lib"
built = "build/handoff_eco/gumiho_ann_*.lib"

# table read-back, its acknowledge, resets in it and the bank clock gates
[[extra_bench]]
top = "gumiho_ann_readback_tb"
files = ["build/eco/tree/tb/gumiho_ann_tb_pkg.sv", "build/eco/tree/tb/gumiho_ann_tb_fabric.sv", "build/eco/tree/tb/gumiho_ann_tb_query_source.sv", "build/eco/tree/tb/gumiho_ann_tb_result_sink.sv", "build/eco/tree/tests/gumiho_ann_readback_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=readback", "+test=search_readback", "+test=reset_readback"]

# read error bit under stalls, bad last and every beat, each response and each reset
[[extra_bench]]
top = "gumiho_ann_read_error_tb"
files = ["build/eco/tree/tb/gumiho_ann_tb_pkg.sv", "build/eco/tree/tb/gumiho_ann_tb_fabric.sv", "build/eco/tree/tb/gumiho_ann_tb_query_source.sv", "build/eco/tree/tb/gumiho_ann_tb_result_sink.sv", "build/eco/tree/tests/gumiho_ann_read_error_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stall", "+test=last_beat", "+test=every_beat", "+test=responses", "+test=core_reset +seed=5", "+test=cfg_reset +seed=6", "+test=stress +seed=7", "+test=stress +seed=8"]

# result bits that the interface fixes in release 1.3
[[allow]]
what = "constant_output"
names = ["m_result_tdata[31]", "m_result_tdata[56]", "m_result_tdata[57]", "m_result_tdata[58]", "m_result_tdata[59]", "m_result_tdata[60]", "m_result_tdata[61]", "m_result_tdata[95]", "m_result_tdata[120]", "m_result_tdata[121]", "m_result_tdata[122]", "m_result_tdata[123]", "m_result_tdata[124]", "m_result_tdata[125]"]
reason = "each result entry has six zero bits above its ID, and a squared distance has a zero sign bit"

# the ECO's own check of its new endpoints, on its log with one slack cut
[[fault]]
name = "eco_endpoint_below_margin"
build = "mkdir -p build/faults && sed -E 's|^(eco timing: placement slow max [^ ]+read_error_q[^ ]+/D) [0-9.]+ ps$|\\1 50.0 ps|' $ecolog > build/faults/eco_endpoints.log"
command = "mkdir -p build/faults; test -f build/faults/eco_endpoints.log || cp $ecolog build/faults/eco_endpoints.log; python3 eco/new_endpoints.py build/faults/eco_endpoints.log"
says = "ECO ENDPOINTS FAIL"
needs = ["$ecolog"]
release = true
