include = ["signoff/vtx4_eco1.limits.toml", "signoff/common.toml"]
design = "build/vtx4_eco1/src/designs/vtx4_eco1.json"

# LAYOUT FOLDER
# The ECO's layout, and its patched RTL's synthesis, which the equivalence
# check compares the final netlist with.
[vars]
results = "build/vtx4_eco1/results/asap7/vtx4_eco1/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

# FROZEN LAYOUT
# The start is release 1.1's final layout of vtx4, rebuilt by make and held
# to its checksums (eco/start.sha256). The new flops join the clock tree as
# sinks of its leaf nets, and the gates that drove only the changed
# registers' old inputs are removed. The removed gates are the sweep
# forecast that scripts/eco_cones.py writes into eco_cones.txt from the
# patched synthesis and the start's netlist, copied here.
[frozen]
start = "build/vtx4/results/asap7/vtx4/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "ECO 1 adds the byte counter's flops, clocked from the tree's leaf nets, and removes the start's gates that drove only the old inputs of the register response's 33 changed registers"
except = [
    # new flops, sinks of the clock tree
    "accepted_group_count*", "sent_bytes*", "u_regs.bytes_seen*", "u_regs.byte_count_low*", "u_regs.byte_count_high*",
    # start gates left driving nothing
    "_152059_", "_152062_", "_152589_", "_152590_", "_152841_", "_152843_", "_152844_", "_152845_", "_152887_", "_152894_",
    "_152899_", "_152931_", "_152934_", "_152938_", "_152939_", "_152941_", "_152942_", "_152955_", "_184559_", "_184560_",
    "_184561_", "_184562_", "_184629_", "_184858_", "_184860_", "_184882_", "_184883_", "_184884_", "_184885_", "_184886_",
    "_184887_", "_184888_", "_184889_", "_184891_", "_184892_", "_184894_", "_184895_", "_184897_", "_184898_", "_184899_",
    "_184900_", "_184901_", "_184902_", "_184909_", "_184910_", "_184911_", "_184912_", "_184913_", "_184914_", "_184915_",
    "_184916_", "_184917_", "_184918_", "_184919_", "_184920_", "_184921_", "_184922_", "_184923_", "_184924_", "_184925_",
    "_184926_", "_184935_", "_184936_", "_184937_", "_184939_", "_184940_", "_184941_", "_184942_", "_184943_", "_184944_",
    "_184945_", "_184946_", "_184947_", "_184948_", "_184970_", "_184971_", "_184972_", "_184973_", "_184975_", "_184976_",
    "_185058_", "_185191_", "_185192_", "_185193_", "_185194_", "_185195_", "_185196_", "_185197_", "_185198_", "_185199_",
    "_185200_", "_185220_", "_185221_", "_185222_", "_185223_", "_185224_", "_185226_", "_185227_", "_185228_", "_185229_",
    "_185230_", "_185231_", "_185282_", "_185368_", "_185381_", "_185384_", "_185385_", "_185389_", "_185390_", "_185391_",
    "_185498_", "_185502_", "_185503_", "_185504_", "_202462_", "_202463_", "_204693_", "_204694_", "_204695_", "_204696_",
    "_204697_", "_204698_", "_204699_", "_204700_", "_204701_", "_204702_", "_204703_", "_204704_", "_204705_", "_204706_",
    "_204707_", "_204708_", "_204709_", "_204765_", "_204766_", "_204767_", "_204811_", "_204812_", "_204813_", "_204814_",
    "_218865_", "_218866_", "_218938_", "_218939_", "_219163_", "_219164_", "_219176_", "_219177_", "_219178_", "_219179_",
    "_219180_", "_219181_", "_219182_", "_219183_", "_219184_", "_219185_", "_219186_", "_219187_", "_219188_", "_219189_",
    "_219190_", "_219191_", "_219192_", "_219193_", "_219194_", "_219195_", "_219197_", "_219198_", "_219199_", "_219200_",
    "_219201_", "_219202_", "_219203_", "_219204_", "_219205_", "_219206_", "_219207_", "_219208_", "_219209_", "_219212_",
    "_219213_", "_233287_", "_233288_", "_233289_", "_233290_", "_233291_", "_233293_", "_233294_", "_233295_", "_233296_",
    "_233297_", "_233298_", "_233299_", "_233300_", "_233301_", "_233302_", "_233303_", "_233304_", "_233305_", "_233306_",
    "_233307_", "_233308_", "rebuffer13937", "rebuffer14276", "rebuffer15881", "rebuffer18484", "rebuffer20728", "rebuffer20729", "rebuffer20959", "rebuffer24747",
    "rebuffer25541", "rebuffer2896", "rebuffer2904", "rebuffer3320", "rebuffer7452", "remap30364", "remap30365", "remap30366", "remap30374", "remap31985",
]

# BUMP FEED POINTS
# Written by scripts/ir_estimate.tcl (make ir-estimate, sources.toml in its
# build folder) from the routed DEF. Each rail has a 20 um pad every 50 um,
# VDD from (12.5, 12.5) and VSS from (37.5, 37.5), pads that overhang the die
# included, and each point is a V6 crossing on an M7 strap under a pad. Write
# them again when the grid or the outline moves.
[power.sources]
VDD = [
    # pad at (12.5, 12.5)
    ["M7", 4.000, 3.057], ["M7", 4.000, 8.457], ["M7", 4.000, 13.857], ["M7", 4.000, 19.257],
    ["M7", 9.400, 3.057], ["M7", 9.400, 8.457], ["M7", 9.400, 13.857], ["M7", 9.400, 19.257],
    ["M7", 14.800, 3.057], ["M7", 14.800, 8.457], ["M7", 14.800, 13.857], ["M7", 14.800, 19.257],
    ["M7", 20.200, 3.057], ["M7", 20.200, 8.457], ["M7", 20.200, 13.857], ["M7", 20.200, 19.257],
    # pad at (12.5, 62.5)
    ["M7", 4.000, 57.057], ["M7", 4.000, 62.457], ["M7", 4.000, 67.857],
    ["M7", 9.400, 57.057], ["M7", 9.400, 62.457], ["M7", 9.400, 67.857],
    ["M7", 14.800, 57.057], ["M7", 14.800, 62.457], ["M7", 14.800, 67.857],
    ["M7", 20.200, 57.057], ["M7", 20.200, 62.457], ["M7", 20.200, 67.857],
    # pad at (12.5, 112.5)
    ["M7", 4.000, 105.657], ["M7", 4.000, 111.057], ["M7", 4.000, 116.457], ["M7", 4.000, 121.857],
    ["M7", 9.400, 105.657], ["M7", 9.400, 111.057], ["M7", 9.400, 116.457], ["M7", 9.400, 121.857],
    ["M7", 14.800, 105.657], ["M7", 14.800, 111.057], ["M7", 14.800, 116.457], ["M7", 14.800, 121.857],
    ["M7", 20.200, 105.657], ["M7", 20.200, 111.057], ["M7", 20.200, 116.457], ["M7", 20.200, 121.857],
    # pad at (12.5, 162.5)
    ["M7", 4.000, 154.257], ["M7", 4.000, 159.657], ["M7", 4.000, 165.057], ["M7", 4.000, 170.457],
    ["M7", 9.400, 154.257], ["M7", 9.400, 159.657], ["M7", 9.400, 165.057], ["M7", 9.400, 170.457],
    ["M7", 14.800, 154.257], ["M7", 14.800, 159.657], ["M7", 14.800, 165.057], ["M7", 14.800, 170.457],
    ["M7", 20.200, 154.257], ["M7", 20.200, 159.657], ["M7", 20.200, 165.057], ["M7", 20.200, 170.457],
    # pad at (12.5, 212.5)
    ["M7", 4.000, 202.857],
    ["M7", 9.400, 202.857],
    ["M7", 14.800, 202.857],
    ["M7", 20.200, 202.857],
    # pad at (62.5, 12.5)
    ["M7", 52.686, 3.057], ["M7", 52.686, 8.457], ["M7", 52.686, 13.857], ["M7", 52.686, 19.257],
    ["M7", 58.000, 3.057], ["M7", 58.000, 8.457], ["M7", 58.000, 13.857], ["M7", 58.000, 19.257],
    ["M7", 63.400, 3.057], ["M7", 63.400, 8.457], ["M7", 63.400, 13.857], ["M7", 63.400, 19.257],
    ["M7", 68.800, 3.057], ["M7", 68.800, 8.457], ["M7", 68.800, 13.857], ["M7", 68.800, 19.257],
    # pad at (62.5, 62.5)
    ["M7", 52.686, 57.057], ["M7", 52.686, 62.457], ["M7", 52.686, 67.857],
    ["M7", 58.000, 57.057], ["M7", 58.000, 62.457], ["M7", 58.000, 67.857],
    ["M7", 63.400, 57.057], ["M7", 63.400, 62.457], ["M7", 63.400, 67.857],
    ["M7", 68.800, 57.057], ["M7", 68.800, 62.457], ["M7", 68.800, 67.857],
    # pad at (62.5, 112.5)
    ["M7", 52.686, 105.657], ["M7", 52.686, 111.057], ["M7", 52.686, 116.457], ["M7", 52.686, 121.857],
    ["M7", 58.000, 105.657], ["M7", 58.000, 111.057], ["M7", 58.000, 116.457], ["M7", 58.000, 121.857],
    ["M7", 63.400, 105.657], ["M7", 63.400, 111.057], ["M7", 63.400, 116.457], ["M7", 63.400, 121.857],
    ["M7", 68.800, 105.657], ["M7", 68.800, 111.057], ["M7", 68.800, 116.457], ["M7", 68.800, 121.857],
    # pad at (62.5, 162.5)
    ["M7", 52.686, 154.257], ["M7", 52.686, 159.657], ["M7", 52.686, 165.057], ["M7", 52.686, 170.457],
    ["M7", 58.000, 154.257], ["M7", 58.000, 159.657], ["M7", 58.000, 165.057], ["M7", 58.000, 170.457],
    ["M7", 63.400, 154.257], ["M7", 63.400, 159.657], ["M7", 63.400, 165.057], ["M7", 63.400, 170.457],
    ["M7", 68.800, 154.257], ["M7", 68.800, 159.657], ["M7", 68.800, 165.057], ["M7", 68.800, 170.457],
    # pad at (62.5, 212.5)
    ["M7", 52.686, 202.857],
    ["M7", 58.000, 202.857],
    ["M7", 63.400, 202.857],
    ["M7", 68.800, 202.857],
    # pad at (112.5, 12.5)
    ["M7", 106.600, 3.057], ["M7", 106.600, 8.457], ["M7", 106.600, 13.857], ["M7", 106.600, 19.257],
    ["M7", 112.000, 3.057], ["M7", 112.000, 8.457], ["M7", 112.000, 13.857], ["M7", 112.000, 19.257],
    ["M7", 117.400, 3.057], ["M7", 117.400, 8.457], ["M7", 117.400, 13.857], ["M7", 117.400, 19.257],
    # pad at (112.5, 62.5)
    ["M7", 106.600, 57.057], ["M7", 106.600, 62.457], ["M7", 106.600, 67.857],
    ["M7", 112.000, 57.057], ["M7", 112.000, 62.457], ["M7", 112.000, 67.857],
    ["M7", 117.400, 57.057], ["M7", 117.400, 62.457], ["M7", 117.400, 67.857],
    # pad at (112.5, 112.5)
    ["M7", 106.600, 105.657], ["M7", 106.600, 111.057], ["M7", 106.600, 116.457], ["M7", 106.600, 121.857],
    ["M7", 112.000, 105.657], ["M7", 112.000, 111.057], ["M7", 112.000, 116.457], ["M7", 112.000, 121.857],
    ["M7", 117.400, 105.657], ["M7", 117.400, 111.057], ["M7", 117.400, 116.457], ["M7", 117.400, 121.857],
    # pad at (112.5, 162.5)
    ["M7", 106.600, 154.257], ["M7", 106.600, 159.657], ["M7", 106.600, 165.057], ["M7", 106.600, 170.457],
    ["M7", 112.000, 154.257], ["M7", 112.000, 159.657], ["M7", 112.000, 165.057], ["M7", 112.000, 170.457],
    ["M7", 117.400, 154.257], ["M7", 117.400, 159.657], ["M7", 117.400, 165.057], ["M7", 117.400, 170.457],
    # pad at (112.5, 212.5)
    ["M7", 106.600, 202.857],
    ["M7", 112.000, 202.857],
    ["M7", 117.400, 202.857],
    # pad at (162.5, 12.5)
    ["M7", 155.200, 3.057], ["M7", 155.200, 8.457], ["M7", 155.200, 13.857], ["M7", 155.200, 19.257],
    ["M7", 160.600, 3.057], ["M7", 160.600, 8.457], ["M7", 160.600, 13.857], ["M7", 160.600, 19.257],
    ["M7", 166.000, 3.057], ["M7", 166.000, 8.457], ["M7", 166.000, 13.857], ["M7", 166.000, 19.257],
    ["M7", 171.400, 3.057], ["M7", 171.400, 8.457], ["M7", 171.400, 13.857], ["M7", 171.400, 19.257],
    # pad at (162.5, 62.5)
    ["M7", 155.200, 57.057], ["M7", 155.200, 62.457], ["M7", 155.200, 67.857],
    ["M7", 160.600, 57.057], ["M7", 160.600, 62.457], ["M7", 160.600, 67.857],
    ["M7", 166.000, 57.057], ["M7", 166.000, 62.457], ["M7", 166.000, 67.857],
    ["M7", 171.400, 57.057], ["M7", 171.400, 62.457], ["M7", 171.400, 67.857],
    # pad at (162.5, 112.5)
    ["M7", 155.200, 105.657], ["M7", 155.200, 111.057], ["M7", 155.200, 116.457], ["M7", 155.200, 121.857],
    ["M7", 160.600, 105.657], ["M7", 160.600, 111.057], ["M7", 160.600, 116.457], ["M7", 160.600, 121.857],
    ["M7", 166.000, 105.657], ["M7", 166.000, 111.057], ["M7", 166.000, 116.457], ["M7", 166.000, 121.857],
    ["M7", 171.400, 105.657], ["M7", 171.400, 111.057], ["M7", 171.400, 116.457], ["M7", 171.400, 121.857],
    # pad at (162.5, 162.5)
    ["M7", 155.200, 154.257], ["M7", 155.200, 159.657], ["M7", 155.200, 165.057], ["M7", 155.200, 170.457],
    ["M7", 160.600, 154.257], ["M7", 160.600, 159.657], ["M7", 160.600, 165.057], ["M7", 160.600, 170.457],
    ["M7", 166.000, 154.257], ["M7", 166.000, 159.657], ["M7", 166.000, 165.057], ["M7", 166.000, 170.457],
    ["M7", 171.400, 154.257], ["M7", 171.400, 159.657], ["M7", 171.400, 165.057], ["M7", 171.400, 170.457],
    # pad at (162.5, 212.5)
    ["M7", 155.200, 202.857],
    ["M7", 160.600, 202.857],
    ["M7", 166.000, 202.857],
    ["M7", 171.400, 202.857],
    # pad at (212.5, 12.5)
    ["M7", 203.800, 3.057], ["M7", 203.800, 8.457], ["M7", 203.800, 13.857], ["M7", 203.800, 19.257],
    ["M7", 209.200, 3.057], ["M7", 209.200, 8.457], ["M7", 209.200, 13.857], ["M7", 209.200, 19.257],
    ["M7", 214.600, 3.057], ["M7", 214.600, 8.457], ["M7", 214.600, 13.857], ["M7", 214.600, 19.257],
    ["M7", 220.000, 3.057], ["M7", 220.000, 8.457], ["M7", 220.000, 13.857], ["M7", 220.000, 19.257],
    # pad at (212.5, 62.5)
    ["M7", 203.800, 57.057], ["M7", 203.800, 62.457], ["M7", 203.800, 67.857],
    ["M7", 209.200, 57.057], ["M7", 209.200, 62.457], ["M7", 209.200, 67.857],
    ["M7", 214.600, 57.057], ["M7", 214.600, 62.457], ["M7", 214.600, 67.857],
    ["M7", 220.000, 57.057], ["M7", 220.000, 62.457], ["M7", 220.000, 67.857],
    # pad at (212.5, 112.5)
    ["M7", 203.800, 105.657], ["M7", 203.800, 111.057], ["M7", 203.800, 116.457], ["M7", 203.800, 121.857],
    ["M7", 209.200, 105.657], ["M7", 209.200, 111.057], ["M7", 209.200, 116.457], ["M7", 209.200, 121.857],
    ["M7", 214.600, 105.657], ["M7", 214.600, 111.057], ["M7", 214.600, 116.457], ["M7", 214.600, 121.857],
    ["M7", 220.000, 105.657], ["M7", 220.000, 111.057], ["M7", 220.000, 116.457], ["M7", 220.000, 121.857],
    # pad at (212.5, 162.5)
    ["M7", 203.800, 154.257], ["M7", 203.800, 159.657], ["M7", 203.800, 165.057], ["M7", 203.800, 170.457],
    ["M7", 209.200, 154.257], ["M7", 209.200, 159.657], ["M7", 209.200, 165.057], ["M7", 209.200, 170.457],
    ["M7", 214.600, 154.257], ["M7", 214.600, 159.657], ["M7", 214.600, 165.057], ["M7", 214.600, 170.457],
    ["M7", 220.000, 154.257], ["M7", 220.000, 159.657], ["M7", 220.000, 165.057], ["M7", 220.000, 170.457],
    # pad at (212.5, 212.5)
    ["M7", 203.800, 202.857],
    ["M7", 209.200, 202.857],
    ["M7", 214.600, 202.857],
    ["M7", 220.000, 202.857],
    # pad at (262.5, 12.5)
    ["M7", 252.586, 3.057], ["M7", 252.586, 8.457], ["M7", 252.586, 13.857], ["M7", 252.586, 19.257],
    ["M7", 257.800, 3.057], ["M7", 257.800, 8.457], ["M7", 257.800, 13.857], ["M7", 257.800, 19.257],
    ["M7", 263.200, 3.057], ["M7", 263.200, 8.457], ["M7", 263.200, 13.857], ["M7", 263.200, 19.257],
    ["M7", 268.600, 3.057], ["M7", 268.600, 8.457], ["M7", 268.600, 13.857], ["M7", 268.600, 19.257],
    # pad at (262.5, 62.5)
    ["M7", 252.586, 57.057], ["M7", 252.586, 62.457], ["M7", 252.586, 67.857],
    ["M7", 257.800, 57.057], ["M7", 257.800, 62.457], ["M7", 257.800, 67.857],
    ["M7", 263.200, 57.057], ["M7", 263.200, 62.457], ["M7", 263.200, 67.857],
    ["M7", 268.600, 57.057], ["M7", 268.600, 62.457], ["M7", 268.600, 67.857],
    # pad at (312.5, 12.5)
    ["M7", 306.400, 3.057], ["M7", 306.400, 8.457], ["M7", 306.400, 13.857], ["M7", 306.400, 19.257],
    ["M7", 311.800, 3.057], ["M7", 311.800, 8.457], ["M7", 311.800, 13.857], ["M7", 311.800, 19.257],
    ["M7", 317.200, 3.057], ["M7", 317.200, 8.457], ["M7", 317.200, 13.857], ["M7", 317.200, 19.257],
    ["M7", 322.414, 3.057], ["M7", 322.414, 8.457], ["M7", 322.414, 13.857], ["M7", 322.414, 19.257],
    # pad at (312.5, 62.5)
    ["M7", 306.400, 57.057], ["M7", 306.400, 62.457], ["M7", 306.400, 67.857],
    ["M7", 311.800, 57.057], ["M7", 311.800, 62.457], ["M7", 311.800, 67.857],
    ["M7", 317.200, 57.057], ["M7", 317.200, 62.457], ["M7", 317.200, 67.857],
    ["M7", 322.414, 57.057], ["M7", 322.414, 62.457], ["M7", 322.414, 67.857],
    # pad at (362.5, 12.5)
    ["M7", 355.000, 3.057], ["M7", 355.000, 8.457], ["M7", 355.000, 13.857], ["M7", 355.000, 19.257],
    ["M7", 360.400, 3.057], ["M7", 360.400, 8.457], ["M7", 360.400, 13.857], ["M7", 360.400, 19.257],
    ["M7", 365.800, 3.057], ["M7", 365.800, 8.457], ["M7", 365.800, 13.857], ["M7", 365.800, 19.257],
    ["M7", 371.200, 3.057], ["M7", 371.200, 8.457], ["M7", 371.200, 13.857], ["M7", 371.200, 19.257],
    # pad at (362.5, 62.5)
    ["M7", 355.000, 57.057], ["M7", 355.000, 62.457], ["M7", 355.000, 67.857],
    ["M7", 360.400, 57.057], ["M7", 360.400, 62.457], ["M7", 360.400, 67.857],
    ["M7", 365.800, 57.057], ["M7", 365.800, 62.457], ["M7", 365.800, 67.857],
    ["M7", 371.200, 57.057], ["M7", 371.200, 62.457], ["M7", 371.200, 67.857],
    # pad at (412.5, 12.5)
    ["M7", 403.600, 3.057], ["M7", 403.600, 8.457], ["M7", 403.600, 13.857], ["M7", 403.600, 19.257],
    ["M7", 409.000, 3.057], ["M7", 409.000, 8.457], ["M7", 409.000, 13.857], ["M7", 409.000, 19.257],
    # pad at (412.5, 62.5)
    ["M7", 403.600, 57.057], ["M7", 403.600, 62.457], ["M7", 403.600, 67.857],
    ["M7", 409.000, 57.057], ["M7", 409.000, 62.457], ["M7", 409.000, 67.857],
]
VSS = [
    # pad at (37.5, 37.5)
    ["M7", 30.360, 29.673], ["M7", 30.360, 35.073], ["M7", 30.360, 40.473], ["M7", 30.360, 45.873],
    ["M7", 35.760, 29.673], ["M7", 35.760, 35.073], ["M7", 35.760, 40.473], ["M7", 35.760, 45.873],
    ["M7", 41.160, 29.673], ["M7", 41.160, 35.073], ["M7", 41.160, 40.473], ["M7", 41.160, 45.873],
    ["M7", 46.560, 29.673], ["M7", 46.560, 35.073], ["M7", 46.560, 40.473], ["M7", 46.560, 45.873],
    # pad at (37.5, 87.5)
    ["M7", 30.360, 78.273], ["M7", 30.360, 83.673], ["M7", 30.360, 89.073], ["M7", 30.360, 94.473],
    ["M7", 35.760, 78.273], ["M7", 35.760, 83.673], ["M7", 35.760, 89.073], ["M7", 35.760, 94.473],
    ["M7", 41.160, 78.273], ["M7", 41.160, 83.673], ["M7", 41.160, 89.073], ["M7", 41.160, 94.473],
    ["M7", 46.560, 78.273], ["M7", 46.560, 83.673], ["M7", 46.560, 89.073], ["M7", 46.560, 94.473],
    # pad at (37.5, 137.5)
    ["M7", 30.360, 132.273], ["M7", 30.360, 137.673], ["M7", 30.360, 143.073],
    ["M7", 35.760, 132.273], ["M7", 35.760, 137.673], ["M7", 35.760, 143.073],
    ["M7", 41.160, 132.273], ["M7", 41.160, 137.673], ["M7", 41.160, 143.073],
    ["M7", 46.560, 132.273], ["M7", 46.560, 137.673], ["M7", 46.560, 143.073],
    # pad at (37.5, 187.5)
    ["M7", 30.360, 180.873], ["M7", 30.360, 186.273], ["M7", 30.360, 191.673], ["M7", 30.360, 197.073],
    ["M7", 35.760, 180.873], ["M7", 35.760, 186.273], ["M7", 35.760, 191.673], ["M7", 35.760, 197.073],
    ["M7", 41.160, 180.873], ["M7", 41.160, 186.273], ["M7", 41.160, 191.673], ["M7", 41.160, 197.073],
    ["M7", 46.560, 180.873], ["M7", 46.560, 186.273], ["M7", 46.560, 191.673], ["M7", 46.560, 197.073],
    # pad at (87.5, 37.5)
    ["M7", 78.960, 29.673], ["M7", 78.960, 35.073], ["M7", 78.960, 40.473], ["M7", 78.960, 45.873],
    ["M7", 84.360, 29.673], ["M7", 84.360, 35.073], ["M7", 84.360, 40.473], ["M7", 84.360, 45.873],
    ["M7", 89.760, 29.673], ["M7", 89.760, 35.073], ["M7", 89.760, 40.473], ["M7", 89.760, 45.873],
    ["M7", 95.160, 29.673], ["M7", 95.160, 35.073], ["M7", 95.160, 40.473], ["M7", 95.160, 45.873],
    # pad at (87.5, 87.5)
    ["M7", 78.960, 78.273], ["M7", 78.960, 83.673], ["M7", 78.960, 89.073], ["M7", 78.960, 94.473],
    ["M7", 84.360, 78.273], ["M7", 84.360, 83.673], ["M7", 84.360, 89.073], ["M7", 84.360, 94.473],
    ["M7", 89.760, 78.273], ["M7", 89.760, 83.673], ["M7", 89.760, 89.073], ["M7", 89.760, 94.473],
    ["M7", 95.160, 78.273], ["M7", 95.160, 83.673], ["M7", 95.160, 89.073], ["M7", 95.160, 94.473],
    # pad at (87.5, 137.5)
    ["M7", 78.960, 132.273], ["M7", 78.960, 137.673], ["M7", 78.960, 143.073],
    ["M7", 84.360, 132.273], ["M7", 84.360, 137.673], ["M7", 84.360, 143.073],
    ["M7", 89.760, 132.273], ["M7", 89.760, 137.673], ["M7", 89.760, 143.073],
    ["M7", 95.160, 132.273], ["M7", 95.160, 137.673], ["M7", 95.160, 143.073],
    # pad at (87.5, 187.5)
    ["M7", 78.960, 180.873], ["M7", 78.960, 186.273], ["M7", 78.960, 191.673], ["M7", 78.960, 197.073],
    ["M7", 84.360, 180.873], ["M7", 84.360, 186.273], ["M7", 84.360, 191.673], ["M7", 84.360, 197.073],
    ["M7", 89.760, 180.873], ["M7", 89.760, 186.273], ["M7", 89.760, 191.673], ["M7", 89.760, 197.073],
    ["M7", 95.160, 180.873], ["M7", 95.160, 186.273], ["M7", 95.160, 191.673], ["M7", 95.160, 197.073],
    # pad at (137.5, 37.5)
    ["M7", 127.666, 29.673], ["M7", 127.666, 35.073], ["M7", 127.666, 40.473], ["M7", 127.666, 45.873],
    ["M7", 132.960, 29.673], ["M7", 132.960, 35.073], ["M7", 132.960, 40.473], ["M7", 132.960, 45.873],
    ["M7", 138.360, 29.673], ["M7", 138.360, 35.073], ["M7", 138.360, 40.473], ["M7", 138.360, 45.873],
    ["M7", 143.760, 29.673], ["M7", 143.760, 35.073], ["M7", 143.760, 40.473], ["M7", 143.760, 45.873],
    # pad at (137.5, 87.5)
    ["M7", 127.666, 78.273], ["M7", 127.666, 83.673], ["M7", 127.666, 89.073], ["M7", 127.666, 94.473],
    ["M7", 132.960, 78.273], ["M7", 132.960, 83.673], ["M7", 132.960, 89.073], ["M7", 132.960, 94.473],
    ["M7", 138.360, 78.273], ["M7", 138.360, 83.673], ["M7", 138.360, 89.073], ["M7", 138.360, 94.473],
    ["M7", 143.760, 78.273], ["M7", 143.760, 83.673], ["M7", 143.760, 89.073], ["M7", 143.760, 94.473],
    # pad at (137.5, 137.5)
    ["M7", 127.666, 132.273], ["M7", 127.666, 137.673], ["M7", 127.666, 143.073],
    ["M7", 132.960, 132.273], ["M7", 132.960, 137.673], ["M7", 132.960, 143.073],
    ["M7", 138.360, 132.273], ["M7", 138.360, 137.673], ["M7", 138.360, 143.073],
    ["M7", 143.760, 132.273], ["M7", 143.760, 137.673], ["M7", 143.760, 143.073],
    # pad at (137.5, 187.5)
    ["M7", 127.666, 180.873], ["M7", 127.666, 186.273], ["M7", 127.666, 191.673], ["M7", 127.666, 197.073],
    ["M7", 132.960, 180.873], ["M7", 132.960, 186.273], ["M7", 132.960, 191.673], ["M7", 132.960, 197.073],
    ["M7", 138.360, 180.873], ["M7", 138.360, 186.273], ["M7", 138.360, 191.673], ["M7", 138.360, 197.073],
    ["M7", 143.760, 180.873], ["M7", 143.760, 186.273], ["M7", 143.760, 191.673], ["M7", 143.760, 197.073],
    # pad at (187.5, 37.5)
    ["M7", 181.560, 29.673], ["M7", 181.560, 35.073], ["M7", 181.560, 40.473], ["M7", 181.560, 45.873],
    ["M7", 186.960, 29.673], ["M7", 186.960, 35.073], ["M7", 186.960, 40.473], ["M7", 186.960, 45.873],
    ["M7", 192.360, 29.673], ["M7", 192.360, 35.073], ["M7", 192.360, 40.473], ["M7", 192.360, 45.873],
    ["M7", 197.494, 29.673], ["M7", 197.494, 35.073], ["M7", 197.494, 40.473], ["M7", 197.494, 45.873],
    # pad at (187.5, 87.5)
    ["M7", 181.560, 78.273], ["M7", 181.560, 83.673], ["M7", 181.560, 89.073], ["M7", 181.560, 94.473],
    ["M7", 186.960, 78.273], ["M7", 186.960, 83.673], ["M7", 186.960, 89.073], ["M7", 186.960, 94.473],
    ["M7", 192.360, 78.273], ["M7", 192.360, 83.673], ["M7", 192.360, 89.073], ["M7", 192.360, 94.473],
    ["M7", 197.494, 78.273], ["M7", 197.494, 83.673], ["M7", 197.494, 89.073], ["M7", 197.494, 94.473],
    # pad at (187.5, 137.5)
    ["M7", 181.560, 132.273], ["M7", 181.560, 137.673], ["M7", 181.560, 143.073],
    ["M7", 186.960, 132.273], ["M7", 186.960, 137.673], ["M7", 186.960, 143.073],
    ["M7", 192.360, 132.273], ["M7", 192.360, 137.673], ["M7", 192.360, 143.073],
    ["M7", 197.494, 132.273], ["M7", 197.494, 137.673], ["M7", 197.494, 143.073],
    # pad at (187.5, 187.5)
    ["M7", 181.560, 180.873], ["M7", 181.560, 186.273], ["M7", 181.560, 191.673], ["M7", 181.560, 197.073],
    ["M7", 186.960, 180.873], ["M7", 186.960, 186.273], ["M7", 186.960, 191.673], ["M7", 186.960, 197.073],
    ["M7", 192.360, 180.873], ["M7", 192.360, 186.273], ["M7", 192.360, 191.673], ["M7", 192.360, 197.073],
    ["M7", 197.494, 180.873], ["M7", 197.494, 186.273], ["M7", 197.494, 191.673], ["M7", 197.494, 197.073],
    # pad at (237.5, 37.5)
    ["M7", 230.160, 29.673], ["M7", 230.160, 35.073], ["M7", 230.160, 40.473], ["M7", 230.160, 45.873],
    ["M7", 235.560, 29.673], ["M7", 235.560, 35.073], ["M7", 235.560, 40.473], ["M7", 235.560, 45.873],
    ["M7", 240.960, 29.673], ["M7", 240.960, 35.073], ["M7", 240.960, 40.473], ["M7", 240.960, 45.873],
    ["M7", 246.360, 29.673], ["M7", 246.360, 35.073], ["M7", 246.360, 40.473], ["M7", 246.360, 45.873],
    # pad at (237.5, 87.5)
    ["M7", 230.160, 78.273], ["M7", 230.160, 83.673], ["M7", 230.160, 89.073], ["M7", 230.160, 94.473],
    ["M7", 235.560, 78.273], ["M7", 235.560, 83.673], ["M7", 235.560, 89.073], ["M7", 235.560, 94.473],
    ["M7", 240.960, 78.273], ["M7", 240.960, 83.673], ["M7", 240.960, 89.073], ["M7", 240.960, 94.473],
    ["M7", 246.360, 78.273], ["M7", 246.360, 83.673], ["M7", 246.360, 89.073], ["M7", 246.360, 94.473],
    # pad at (237.5, 137.5)
    ["M7", 230.160, 132.273], ["M7", 230.160, 137.673], ["M7", 230.160, 143.073],
    ["M7", 235.560, 132.273], ["M7", 235.560, 137.673], ["M7", 235.560, 143.073],
    ["M7", 240.960, 132.273], ["M7", 240.960, 137.673], ["M7", 240.960, 143.073],
    # pad at (237.5, 187.5)
    ["M7", 230.160, 180.873], ["M7", 230.160, 186.273], ["M7", 230.160, 191.673], ["M7", 230.160, 197.073],
    ["M7", 235.560, 180.873], ["M7", 235.560, 186.273], ["M7", 235.560, 191.673], ["M7", 235.560, 197.073],
    ["M7", 240.960, 180.873], ["M7", 240.960, 186.273], ["M7", 240.960, 191.673], ["M7", 240.960, 197.073],
    # pad at (287.5, 37.5)
    ["M7", 278.760, 29.673], ["M7", 278.760, 35.073], ["M7", 278.760, 40.473], ["M7", 278.760, 45.873],
    ["M7", 284.160, 29.673], ["M7", 284.160, 35.073], ["M7", 284.160, 40.473], ["M7", 284.160, 45.873],
    ["M7", 289.560, 29.673], ["M7", 289.560, 35.073], ["M7", 289.560, 40.473], ["M7", 289.560, 45.873],
    ["M7", 294.960, 29.673], ["M7", 294.960, 35.073], ["M7", 294.960, 40.473], ["M7", 294.960, 45.873],
    # pad at (287.5, 87.5)
    ["M7", 278.760, 78.273], ["M7", 278.760, 83.673], ["M7", 278.760, 89.073], ["M7", 278.760, 94.473],
    ["M7", 284.160, 78.273], ["M7", 284.160, 83.673], ["M7", 284.160, 89.073], ["M7", 284.160, 94.473],
    ["M7", 289.560, 78.273], ["M7", 289.560, 83.673], ["M7", 289.560, 89.073], ["M7", 289.560, 94.473],
    ["M7", 294.960, 78.273], ["M7", 294.960, 83.673], ["M7", 294.960, 89.073], ["M7", 294.960, 94.473],
    # pad at (337.5, 37.5)
    ["M7", 327.566, 29.673], ["M7", 327.566, 35.073], ["M7", 327.566, 40.473], ["M7", 327.566, 45.873],
    ["M7", 332.760, 29.673], ["M7", 332.760, 35.073], ["M7", 332.760, 40.473], ["M7", 332.760, 45.873],
    ["M7", 338.160, 29.673], ["M7", 338.160, 35.073], ["M7", 338.160, 40.473], ["M7", 338.160, 45.873],
    ["M7", 343.560, 29.673], ["M7", 343.560, 35.073], ["M7", 343.560, 40.473], ["M7", 343.560, 45.873],
    # pad at (337.5, 87.5)
    ["M7", 327.566, 78.273], ["M7", 327.566, 83.673], ["M7", 327.566, 89.073], ["M7", 327.566, 94.473],
    ["M7", 332.760, 78.273], ["M7", 332.760, 83.673], ["M7", 332.760, 89.073], ["M7", 332.760, 94.473],
    ["M7", 338.160, 78.273], ["M7", 338.160, 83.673], ["M7", 338.160, 89.073], ["M7", 338.160, 94.473],
    ["M7", 343.560, 78.273], ["M7", 343.560, 83.673], ["M7", 343.560, 89.073], ["M7", 343.560, 94.473],
    # pad at (387.5, 37.5)
    ["M7", 381.360, 29.673], ["M7", 381.360, 35.073], ["M7", 381.360, 40.473], ["M7", 381.360, 45.873],
    ["M7", 386.760, 29.673], ["M7", 386.760, 35.073], ["M7", 386.760, 40.473], ["M7", 386.760, 45.873],
    ["M7", 392.160, 29.673], ["M7", 392.160, 35.073], ["M7", 392.160, 40.473], ["M7", 392.160, 45.873],
    ["M7", 397.394, 29.673], ["M7", 397.394, 35.073], ["M7", 397.394, 40.473], ["M7", 397.394, 45.873],
    # pad at (387.5, 87.5)
    ["M7", 381.360, 78.273], ["M7", 381.360, 83.673], ["M7", 381.360, 89.073], ["M7", 381.360, 94.473],
    ["M7", 386.760, 78.273], ["M7", 386.760, 83.673], ["M7", 386.760, 89.073], ["M7", 386.760, 94.473],
    ["M7", 392.160, 78.273], ["M7", 392.160, 83.673], ["M7", 392.160, 89.073], ["M7", 392.160, 94.473],
    ["M7", 397.394, 78.273], ["M7", 397.394, 83.673], ["M7", 397.394, 89.073], ["M7", 397.394, 94.473],
]

# ECO TARGETS
# From the patched synthesis, before the layout run (eco_cones.txt): 102 new
# flops and 863 cone gates are copied, 965 cells, and the forecast sweep
# removes 220 gates of the start. The edit touches 1,027 new nets, 447 nets
# of the start that the cones read, the 33 old register inputs, at most 204
# clock and scan-enable leaf nets and 102 scan connections: 1,813 nets.
# Repair may add a buffer for every second copied cell: 965 x 1.5.
[[goal]]
figure = "cells_added"
max = 1448

# The forecast sweep, and a tenth more for buffers that repair takes out.
[[goal]]
figure = "cells_removed"
max = 242

# Every cell of the start stays locked while new cells are legalized.
[[goal]]
figure = "cells_moved"
max = 0

# The nets that the edit touches, twice over: each may gain a net from a
# repair buffer, and the router takes up some neighbours of new wires.
[[goal]]
figure = "nets_rerouted"
max = 3626

# FAULTS
# Each fault damages a file of the ECO's results folder in sign-off's copy of
# the project, with the damage of its test in tests/faults, and runs the own
# check on that folder. The folder is named by its relative path and not by
# $results, so that a -D results given as an absolute path can't let a build
# damage the real layout. The make targets get it as ./build/..., which
# differs from their RESULTS, so that they check the copy as it is and remake
# nothing.

# The scan input of the flop in the middle of chain 5 is left open in the
# final DEF, so chain 5 ends there and the floorplan check must fail it.
[[fault]]
name = "floorplan_chain"
build = '''
folder=build/vtx4_eco1/results/asap7/vtx4_eco1/base
FAULT_DEF=$folder/6_final.def FAULT_CHAINS=$folder/scan_chains.txt FAULT_OUTPUT=$folder/6_final.def \
  tests/faults/floorplan_chain.sh'''
command = '''
lef=build/platform/asap7_7lm/lef
CHECK_LEFS="$lef/asap7_tech_1x_201209.lef $lef/asap7sc7p5t_28_L_1x_220121a.lef $lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef/asap7sc7p5t_28_SL_1x_220121a.lef $lef/fakeregfile_128x64.lef $lef/fakeram_256x64.lef $lef/fakeram_256x128.lef \
  $lef/fakeram7_128x64.lef" \
CHECK_DEF=build/vtx4_eco1/results/asap7/vtx4_eco1/base/6_final.def CHECK_STAGE=final CHECK_LANES=4 \
CHECK_CONFIG=flow/common.mk CHECK_SETTINGS=flow/vtx4.mk CHECK_LIMITS=signoff/vtx4_eco1.limits.toml \
  openroad -exit -no_init scripts/check_floorplan.tcl'''
says = "FAIL scan_chains: 15 of 16 chains whole"
needs = ["build/vtx4_eco1/results/asap7/vtx4_eco1/base/6_final.def", "build/vtx4_eco1/results/asap7/vtx4_eco1/base/scan_chains.txt"]

# VDD straps 2 um wide every 5.4 um are added on M6 and M7 of the final DEF,
# which puts both layers far over their track shares of 20% and 30%.
[[fault]]
name = "straps"
build = '''
folder=build/vtx4_eco1/results/asap7/vtx4_eco1/base
FAULT_DEF=$folder/6_final.def FAULT_OUTPUT=$folder/6_final.def tests/faults/straps.sh'''
command = "make --no-print-directory DESIGN=vtx4_eco1 NUM_CORES=2 LAYOUT_RESULTS=./build/vtx4_eco1/results/asap7/vtx4_eco1/base check-straps"
says = "FAIL M6 horizontal tracks"
needs = ["build/vtx4_eco1/results/asap7/vtx4_eco1/base/6_final.def"]

# A box on each of M8, V7, M9 and V8 is added to the final GDS, the last two
# in a child cell on a datatype that the layer map does not list, and the
# reduced stack must carry no shape on any of them.
[[fault]]
name = "gds_layers"
build = '''
folder=build/vtx4_eco1/results/asap7/vtx4_eco1/base
FAULT_GDS=$folder/6_final.gds FAULT_OUTPUT=$folder/6_final.gds tests/faults/gds_layers.sh'''
command = "make --no-print-directory DESIGN=vtx4_eco1 LAYOUT_RESULTS=./build/vtx4_eco1/results/asap7/vtx4_eco1/base check-gds"
says = "FAIL M9 (GDS"
needs = ["build/vtx4_eco1/results/asap7/vtx4_eco1/base/6_final.gds"]

# The scan input of the flop in the middle of chain 5 is tied low in the final
# netlist, so the flops behind it shift in zeros and chain 5 must fail the
# shift simulation.
[[fault]]
name = "scan_break"
build = '''
folder=build/vtx4_eco1/results/asap7/vtx4_eco1/base
FAULT_NETLIST=$folder/6_final.v FAULT_CHAINS=$folder/scan_chains.txt FAULT_OUTPUT=$folder/6_final.v \
  tests/faults/scan_break.sh'''
command = "make --no-print-directory DESIGN=vtx4_eco1 NETLIST_RESULTS=./build/vtx4_eco1/results/asap7/vtx4_eco1/base scan-shift"
says = "FAIL scan_shift: 15 of 16 chains shift as listed"
needs = ["build/vtx4_eco1/results/asap7/vtx4_eco1/base/6_final.v", "build/vtx4_eco1/results/asap7/vtx4_eco1/base/scan_chains.txt"]

# The cell output that drives tx_axis_tvalid is cut in the final netlist, so
# the port floats and must read as unknown after reset.
[[fault]]
name = "xprop_netlist"
build = '''
folder=build/vtx4_eco1/results/asap7/vtx4_eco1/base
FAULT_NETLIST=$folder/6_final.v FAULT_OUTPUT=$folder/6_final.v tests/faults/xprop_netlist.sh'''
command = "make --no-print-directory DESIGN=vtx4_eco1 NETLIST_RESULTS=./build/vtx4_eco1/results/asap7/vtx4_eco1/base xprop"
says = "FAIL tx_axis_tvalid:"
needs = ["build/vtx4_eco1/results/asap7/vtx4_eco1/base/6_final.v"]

# The equivalence proof has no fault here: on the clean ECO netlist it gets
# no answer within its budget (signoff/pending, equiv-eco1), so a damaged
# copy could not turn a pass into a failure. tests/faults/equivalence.sh
# damages the ECO netlist as it damages vtx's, and the proof finds that
# difference when run by hand.
