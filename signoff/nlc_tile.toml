# Enns-NLC tile: sign-off configuration of the implementation
include = "signoff/nlc_tile.limits.toml"
design = "designs/nlc_tile.json"

[files]
synth = "build/nlc_tile/results/asap7/nlc_tile/base/1_2_yosys.v"
# the routed tile after its ECO repair (make tile-eco)
odb = "build/nlc_tile/results/asap7/nlc_tile/eco/6_final.odb"
gds = "build/nlc_tile/results/asap7/nlc_tile/eco/6_final.gds"

# modes
[[mode]]
name = "func"
sdc = ["constraints/nlc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/nlc_tile_shift.sdc"]

# scan chains stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the two chains are stitched by location after global placement"

# every port faces a spine register in the top's band, about 170 um away
[[timing.port]]
name = "*"
input_ns = [0.0, 0.450]
output_ns = [0.0, 0.450]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

# The window ports carry all 13 symbols for any triplet count up to 32. With
# 16 triplets no product reaches the symbols at offsets -6, -5, +4, +5 and +6,
# which enter only the window energy, by magnitude, so their sign bits are
# unread.
[[allow]]
what = "unread_input"
names = ["in_win_own[0]", "in_win_own[2]", "in_win_own[4]", "in_win_own[6]",
         "in_win_own[40]", "in_win_own[42]", "in_win_own[44]", "in_win_own[46]", "in_win_own[48]", "in_win_own[50]",
         "in_win_other[0]", "in_win_other[2]", "in_win_other[4]", "in_win_other[6]",
         "in_win_other[40]", "in_win_other[42]", "in_win_other[44]", "in_win_other[46]", "in_win_other[48]", "in_win_other[50]"]
reason = "the sign bits of the window's outer symbols feed no triplet product at 16 triplets"
