include = ["signoff/vtx.limits.toml", "signoff/common.toml"]
design = "design.json"

# LAYOUT FOLDER
# A copy of a layout can be judged with -D results=FOLDER.
[vars]
results = "build/vtx/results/asap7/vtx/base"

[files]
synth = "$results/1_2_yosys.v"
def = "$results/6_final.def"
gds = "$results/6_final.gds"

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
    ["M7", 30.360, 180.873], ["M7", 30.360, 186.273], ["M7", 30.360, 191.673],
    ["M7", 35.760, 180.873], ["M7", 35.760, 186.273], ["M7", 35.760, 191.673],
    ["M7", 41.160, 180.873], ["M7", 41.160, 186.273], ["M7", 41.160, 191.673],
    ["M7", 46.560, 180.873], ["M7", 46.560, 186.273], ["M7", 46.560, 191.673],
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
    ["M7", 78.960, 180.873], ["M7", 78.960, 186.273], ["M7", 78.960, 191.673],
    ["M7", 84.360, 180.873], ["M7", 84.360, 186.273], ["M7", 84.360, 191.673],
    ["M7", 89.760, 180.873], ["M7", 89.760, 186.273], ["M7", 89.760, 191.673],
    ["M7", 95.160, 180.873], ["M7", 95.160, 186.273], ["M7", 95.160, 191.673],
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
    ["M7", 127.666, 180.873], ["M7", 127.666, 186.273], ["M7", 127.666, 191.673],
    ["M7", 132.960, 180.873], ["M7", 132.960, 186.273], ["M7", 132.960, 191.673],
    ["M7", 138.360, 180.873], ["M7", 138.360, 186.273], ["M7", 138.360, 191.673],
    ["M7", 143.760, 180.873], ["M7", 143.760, 186.273], ["M7", 143.760, 191.673],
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
    ["M7", 181.560, 180.873], ["M7", 181.560, 186.273], ["M7", 181.560, 191.673],
    ["M7", 186.960, 180.873], ["M7", 186.960, 186.273], ["M7", 186.960, 191.673],
    ["M7", 192.360, 180.873], ["M7", 192.360, 186.273], ["M7", 192.360, 191.673],
    ["M7", 197.494, 180.873], ["M7", 197.494, 186.273], ["M7", 197.494, 191.673],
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
    # pad at (237.5, 187.5)
    ["M7", 230.160, 180.873], ["M7", 230.160, 186.273], ["M7", 230.160, 191.673],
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
    # pad at (387.5, 87.5)
    ["M7", 381.360, 78.273], ["M7", 381.360, 83.673], ["M7", 381.360, 89.073], ["M7", 381.360, 94.473],
]
