# Release 1.4: the descriptor index mend as a functional ECO on release
# 1.3's final database. make eco-index-tree writes the patched copy of the
# RTL and the bench; the faults of the own checks are planted in release
# 1.2's build.
include = ["signoff/gumiho_ann.limits.toml", "signoff/gumiho_ann.shared.toml", "signoff/gumiho_ann.bumps.toml", "signoff/faults.toml"]
name = "gumiho_ann_index"
design = "eco/index_design.json"

# make signoff points all three at the clean checkout's build
[vars]
results = "build/flow/results/asap7/gumiho_ann/lanes4"
eco = "build/flow/results/asap7/gumiho_ann/lanes4_eco"
index = "build/flow/results/asap7/gumiho_ann/lanes4_index"
indexlog = "build/flow/logs/asap7/gumiho_ann/lanes4_index/5_5_descriptor_index.log"

[files]
synth = "$index/1_2_yosys.v"
odb = "$index/6_final.odb"
gds = "$index/6_final.gds"

# The new index bit is the one new clock sink. The address and skid
# registers of address bits 30 and 31 keep their cells and take a new data
# cone, and the 16 cells of the old cone that then drive nothing are
# removed (run 23). The register is named as the database escapes it.
[frozen]
start = "$eco/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = ["u_leaf_fetch.next_index_q[24]$_SDFFE_PP0P_", "u_leaf_fetch.next_index_q\\[24\\]$_SDFFE_PP0P_", "_096886_", "_096888_", "_096889_", "_096892_", "_096893_", "_096894_", "_096895_", "_135852_", "_177137_", "_177138_", "_177139_", "_177140_", "_177141_", "_177142_", "_177143_", "place12706"]
reason = "the new register's clock pin, and cells of the old address cone left driving nothing"

[[goal]]
figure = "cells_moved"
max = 0

# Synthesis maps the upper half of the 26-bit address sum anew once index
# bit 24 enters it, so the patch copies that half with the new register.
[[goal]]
figure = "cells_added"
max = 100

# The pins and outline are release 1.2's, so the LEF is compared with
# release 1.2's committed one.
[[rebuilt]]
committed = "views/gumiho_ann.lef"
built = "build/handoff_index/gumiho_ann.lef"

[[rebuilt]]
committed = "views/index/gumiho_ann_*.lib"
built = "build/handoff_index/gumiho_ann_*.lib"

# buckets whose descriptors pass index 2^24, within a 4 KB page and across
# the address wrap; the design's bench holds its twelve runs
[[extra_bench]]
top = "gumiho_ann_tb"
files = ["build/eco_index/tree/tb/gumiho_ann_tb_pkg.sv", "build/eco_index/tree/tb/gumiho_ann_tb_fabric.sv", "build/eco_index/tree/tb/gumiho_ann_tb_query_source.sv", "build/eco_index/tree/tb/gumiho_ann_tb_result_sink.sv", "build/eco_index/tree/tb/gumiho_ann_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=walk +case=descriptor_index"]

# table read-back, its acknowledge, resets in it and the bank clock gates
[[extra_bench]]
top = "gumiho_ann_readback_tb"
files = ["build/eco_index/tree/tb/gumiho_ann_tb_pkg.sv", "build/eco_index/tree/tb/gumiho_ann_tb_fabric.sv", "build/eco_index/tree/tb/gumiho_ann_tb_query_source.sv", "build/eco_index/tree/tb/gumiho_ann_tb_result_sink.sv", "build/eco_index/tree/tests/gumiho_ann_readback_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=readback", "+test=search_readback", "+test=reset_readback"]

# read error bit under stalls, bad last and every beat, each response and each reset
[[extra_bench]]
top = "gumiho_ann_read_error_tb"
files = ["build/eco_index/tree/tb/gumiho_ann_tb_pkg.sv", "build/eco_index/tree/tb/gumiho_ann_tb_fabric.sv", "build/eco_index/tree/tb/gumiho_ann_tb_query_source.sv", "build/eco_index/tree/tb/gumiho_ann_tb_result_sink.sv", "build/eco_index/tree/tests/gumiho_ann_read_error_tb.sv"]
timescale = "1ns/1ps"
plusargs = ["+test=stall", "+test=last_beat", "+test=every_beat", "+test=responses", "+test=core_reset +seed=5", "+test=cfg_reset +seed=6", "+test=stress +seed=7", "+test=stress +seed=8"]

# result bits that the interface fixes in release 1.3
[[allow]]
what = "constant_output"
names = ["m_result_tdata[31]", "m_result_tdata[56]", "m_result_tdata[57]", "m_result_tdata[58]", "m_result_tdata[59]", "m_result_tdata[60]", "m_result_tdata[61]", "m_result_tdata[95]", "m_result_tdata[120]", "m_result_tdata[121]", "m_result_tdata[122]", "m_result_tdata[123]", "m_result_tdata[124]", "m_result_tdata[125]"]
reason = "each result entry has six zero bits above its ID, and a squared distance has a zero sign bit"

# the ECO's own check of its new endpoints, on its log with one slack cut
[[fault]]
name = "index_endpoint_below_margin"
build = "mkdir -p build/faults && sed -E 's|^(eco timing: placement slow max [^ ]+next_index_q[^ ]+/D) [0-9.]+ ps$|\\1 50.0 ps|' $indexlog > build/faults/index_endpoints.log"
command = "mkdir -p build/faults; test -f build/faults/index_endpoints.log || cp $indexlog build/faults/index_endpoints.log; python3 eco/new_endpoints.py build/faults/index_endpoints.log"
says = "ECO ENDPOINTS FAIL"
needs = ["$indexlog"]
release = true
