include = "signoff/gfi_partition.limits.toml"
name = "gfi_partition-$revision"
design = "designs/gfi_partition.json"

[vars]
revision = "base"

[files]
synth = "build/gfi_partition/$revision/results/1_synth.v"
odb = "build/gfi_partition/$revision/results/6_final.odb"
gds = "build/gfi_partition/$revision/results/6_final.gds"

# spacing along the track at line ends and corners on M4 to M7, which the flow's deck reads only where the
# facing line ends overlap across the track; make drc_line_ends runs the same script over the whole GDS
[decks]
own = ["scripts/drc_line_ends.drc"]

[[mode]]
name = "func"
sdc = ["constraints/gfi_partition_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gfi_partition_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.v"]

# the stream input's ready follows the arriving header in the same cycle, and its spine stage sits at the
# partition's edge, so the top keeps 200 ps on each side of that path
[[timing.port]]
name = "stream_in_*"
modes = ["func"]
input_ns = [0.02, 0.2]
output_ns = [0.0, 0.2]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

# partition port budgets, from the top's plan: every data port meets a spine register in the same cycle, and
# the top keeps 500 ps of the cycle for its wire and register
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.02, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 25]
output_pct = [0, 25]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10

[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "flops are swapped for SDFH scan flops after the floorplan and stitched into 16 chains after global placement; the RTL ties scan_out low"

# beat bits that the interface fixes at zero: payload [239:216] and bits [241:240] of every output beat, and
# kind bit 255, since a partition sends only momenta (kind 0) and links (kind 1)
[[allow]]
what = "constant_output"
names = ["stream_out_data[216]", "stream_out_data[217]", "stream_out_data[218]", "stream_out_data[219]", "stream_out_data[220]", "stream_out_data[221]", "stream_out_data[222]", "stream_out_data[223]", "stream_out_data[224]", "stream_out_data[225]", "stream_out_data[226]", "stream_out_data[227]", "stream_out_data[228]", "stream_out_data[229]", "stream_out_data[230]", "stream_out_data[231]", "stream_out_data[232]", "stream_out_data[233]", "stream_out_data[234]", "stream_out_data[235]", "stream_out_data[236]", "stream_out_data[237]", "stream_out_data[238]", "stream_out_data[239]", "stream_out_data[240]", "stream_out_data[241]", "stream_out_data[255]"]
reason = "the stream beat format sets these output bits to zero"

# input bits that the beat format leaves unchecked (payload [239:216], bits [241:240]), the partition number
# [253:251] that the top's distribution has already decoded, and the halo row word's unused bits [127:108]
[[allow]]
what = "unread_input"
names = ["stream_in_data[216]", "stream_in_data[217]", "stream_in_data[218]", "stream_in_data[219]", "stream_in_data[220]", "stream_in_data[221]", "stream_in_data[222]", "stream_in_data[223]", "stream_in_data[224]", "stream_in_data[225]", "stream_in_data[226]", "stream_in_data[227]", "stream_in_data[228]", "stream_in_data[229]", "stream_in_data[230]", "stream_in_data[231]", "stream_in_data[232]", "stream_in_data[233]", "stream_in_data[234]", "stream_in_data[235]", "stream_in_data[236]", "stream_in_data[237]", "stream_in_data[238]", "stream_in_data[239]", "stream_in_data[240]", "stream_in_data[241]", "stream_in_data[251]", "stream_in_data[252]", "stream_in_data[253]",
  "halo_rsp_in_data[108]", "halo_rsp_in_data[109]", "halo_rsp_in_data[110]", "halo_rsp_in_data[111]", "halo_rsp_in_data[112]", "halo_rsp_in_data[113]", "halo_rsp_in_data[114]", "halo_rsp_in_data[115]", "halo_rsp_in_data[116]", "halo_rsp_in_data[117]", "halo_rsp_in_data[118]", "halo_rsp_in_data[119]", "halo_rsp_in_data[120]", "halo_rsp_in_data[121]", "halo_rsp_in_data[122]", "halo_rsp_in_data[123]", "halo_rsp_in_data[124]", "halo_rsp_in_data[125]", "halo_rsp_in_data[126]", "halo_rsp_in_data[127]"]
reason = "the beat and halo word formats ignore these input bits, and the top steers beats by the partition field"

# every reset in the partition is synchronous to core_clk and comes from the top's synchronizer, so the
# partition has no reset bypass for test_mode to drive; the port keeps the scan interface the same at both levels
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition has no asynchronous reset to bypass in test mode"
