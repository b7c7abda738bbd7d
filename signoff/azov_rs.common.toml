# The top's configuration that both revisions share: modes, supply bumps,
# partitions, inserted ports, port timing and crossings. signoff/azov_rs.toml
# (the base) and signoff/azov_rs_eco.toml (the functional ECO) include it
# beside the locked limits, so the two cannot drift apart.

[[mode]]
name = "func"
sdc = ["constraints/azov_rs_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/azov_rs_shift.sdc"]

# Supply bumps. Each rail has its own bumps 50 um apart both ways, in
# columns on the die's centre line and every 50 um from it, the two rails
# 25 um apart along a column. A bump pad is 16 um across and feeds the M9
# straps of its rail within 8 um of its centre (three or four on the 4.2 um
# mesh), each at five points along the pad. The points are printed by
# flow/azov_rs/bumps.tcl from the final layout.
[power]
sources.VDD = [
    ["M9", 11.808, 20.470], ["M9", 11.808, 24.470], ["M9", 11.808, 28.470], ["M9", 11.808, 32.470], ["M9", 11.808, 36.470],
    ["M9", 16.008, 20.470], ["M9", 16.008, 24.470], ["M9", 16.008, 28.470], ["M9", 16.008, 32.470], ["M9", 16.008, 36.470],
    ["M9", 20.208, 20.470], ["M9", 20.208, 24.470], ["M9", 20.208, 28.470], ["M9", 20.208, 32.470], ["M9", 20.208, 36.470],
    ["M9", 24.408, 20.470], ["M9", 24.408, 24.470], ["M9", 24.408, 28.470], ["M9", 24.408, 32.470], ["M9", 24.408, 36.470],
    ["M9", 11.808, 70.470], ["M9", 11.808, 74.470], ["M9", 11.808, 78.470], ["M9", 11.808, 82.470], ["M9", 11.808, 86.470],
    ["M9", 16.008, 70.470], ["M9", 16.008, 74.470], ["M9", 16.008, 78.470], ["M9", 16.008, 82.470], ["M9", 16.008, 86.470],
    ["M9", 20.208, 70.470], ["M9", 20.208, 74.470], ["M9", 20.208, 78.470], ["M9", 20.208, 82.470], ["M9", 20.208, 86.470],
    ["M9", 24.408, 70.470], ["M9", 24.408, 74.470], ["M9", 24.408, 78.470], ["M9", 24.408, 82.470], ["M9", 24.408, 86.470],
    ["M9", 11.808, 120.470], ["M9", 11.808, 124.470], ["M9", 11.808, 128.470], ["M9", 11.808, 132.470], ["M9", 11.808, 136.470],
    ["M9", 16.008, 120.470], ["M9", 16.008, 124.470], ["M9", 16.008, 128.470], ["M9", 16.008, 132.470], ["M9", 16.008, 136.470],
    ["M9", 20.208, 120.470], ["M9", 20.208, 124.470], ["M9", 20.208, 128.470], ["M9", 20.208, 132.470], ["M9", 20.208, 136.470],
    ["M9", 24.408, 120.470], ["M9", 24.408, 124.470], ["M9", 24.408, 128.470], ["M9", 24.408, 132.470], ["M9", 24.408, 136.470],
    ["M9", 11.808, 170.470], ["M9", 11.808, 174.470], ["M9", 11.808, 178.470], ["M9", 11.808, 182.470], ["M9", 11.808, 186.470],
    ["M9", 16.008, 170.470], ["M9", 16.008, 174.470], ["M9", 16.008, 178.470], ["M9", 16.008, 182.470], ["M9", 16.008, 186.470],
    ["M9", 20.208, 170.470], ["M9", 20.208, 174.470], ["M9", 20.208, 178.470], ["M9", 20.208, 182.470], ["M9", 20.208, 186.470],
    ["M9", 24.408, 170.470], ["M9", 24.408, 174.470], ["M9", 24.408, 178.470], ["M9", 24.408, 182.470], ["M9", 24.408, 186.470],
    ["M9", 11.808, 220.470], ["M9", 11.808, 224.470], ["M9", 11.808, 228.470], ["M9", 11.808, 232.470], ["M9", 11.808, 236.470],
    ["M9", 16.008, 220.470], ["M9", 16.008, 224.470], ["M9", 16.008, 228.470], ["M9", 16.008, 232.470], ["M9", 16.008, 236.470],
    ["M9", 20.208, 220.470], ["M9", 20.208, 224.470], ["M9", 20.208, 228.470], ["M9", 20.208, 232.470], ["M9", 20.208, 236.470],
    ["M9", 24.408, 220.470], ["M9", 24.408, 224.470], ["M9", 24.408, 228.470], ["M9", 24.408, 232.470], ["M9", 24.408, 236.470],
    ["M9", 11.808, 270.470], ["M9", 11.808, 274.470], ["M9", 11.808, 278.470], ["M9", 11.808, 282.470], ["M9", 11.808, 286.470],
    ["M9", 16.008, 270.470], ["M9", 16.008, 274.470], ["M9", 16.008, 278.470], ["M9", 16.008, 282.470], ["M9", 16.008, 286.470],
    ["M9", 20.208, 270.470], ["M9", 20.208, 274.470], ["M9", 20.208, 278.470], ["M9", 20.208, 282.470], ["M9", 20.208, 286.470],
    ["M9", 24.408, 270.470], ["M9", 24.408, 274.470], ["M9", 24.408, 278.470], ["M9", 24.408, 282.470], ["M9", 24.408, 286.470],
    ["M9", 11.808, 320.470], ["M9", 11.808, 324.470], ["M9", 11.808, 328.470], ["M9", 11.808, 332.470], ["M9", 11.808, 336.470],
    ["M9", 16.008, 320.470], ["M9", 16.008, 324.470], ["M9", 16.008, 328.470], ["M9", 16.008, 332.470], ["M9", 16.008, 336.470],
    ["M9", 20.208, 320.470], ["M9", 20.208, 324.470], ["M9", 20.208, 328.470], ["M9", 20.208, 332.470], ["M9", 20.208, 336.470],
    ["M9", 24.408, 320.470], ["M9", 24.408, 324.470], ["M9", 24.408, 328.470], ["M9", 24.408, 332.470], ["M9", 24.408, 336.470],
    ["M9", 62.208, 20.470], ["M9", 62.208, 24.470], ["M9", 62.208, 28.470], ["M9", 62.208, 32.470], ["M9", 62.208, 36.470],
    ["M9", 66.408, 20.470], ["M9", 66.408, 24.470], ["M9", 66.408, 28.470], ["M9", 66.408, 32.470], ["M9", 66.408, 36.470],
    ["M9", 70.608, 20.470], ["M9", 70.608, 24.470], ["M9", 70.608, 28.470], ["M9", 70.608, 32.470], ["M9", 70.608, 36.470],
    ["M9", 74.808, 20.470], ["M9", 74.808, 24.470], ["M9", 74.808, 28.470], ["M9", 74.808, 32.470], ["M9", 74.808, 36.470],
    ["M9", 62.208, 70.470], ["M9", 62.208, 74.470], ["M9", 62.208, 78.470], ["M9", 62.208, 82.470], ["M9", 62.208, 86.470],
    ["M9", 66.408, 70.470], ["M9", 66.408, 74.470], ["M9", 66.408, 78.470], ["M9", 66.408, 82.470], ["M9", 66.408, 86.470],
    ["M9", 70.608, 70.470], ["M9", 70.608, 74.470], ["M9", 70.608, 78.470], ["M9", 70.608, 82.470], ["M9", 70.608, 86.470],
    ["M9", 74.808, 70.470], ["M9", 74.808, 74.470], ["M9", 74.808, 78.470], ["M9", 74.808, 82.470], ["M9", 74.808, 86.470],
    ["M9", 62.208, 120.470], ["M9", 62.208, 124.470], ["M9", 62.208, 128.470], ["M9", 62.208, 132.470], ["M9", 62.208, 136.470],
    ["M9", 66.408, 120.470], ["M9", 66.408, 124.470], ["M9", 66.408, 128.470], ["M9", 66.408, 132.470], ["M9", 66.408, 136.470],
    ["M9", 70.608, 120.470], ["M9", 70.608, 124.470], ["M9", 70.608, 128.470], ["M9", 70.608, 132.470], ["M9", 70.608, 136.470],
    ["M9", 74.808, 120.470], ["M9", 74.808, 124.470], ["M9", 74.808, 128.470], ["M9", 74.808, 132.470], ["M9", 74.808, 136.470],
    ["M9", 62.208, 170.470], ["M9", 62.208, 174.470], ["M9", 62.208, 178.470], ["M9", 62.208, 182.470], ["M9", 62.208, 186.470],
    ["M9", 66.408, 170.470], ["M9", 66.408, 174.470], ["M9", 66.408, 178.470], ["M9", 66.408, 182.470], ["M9", 66.408, 186.470],
    ["M9", 70.608, 170.470], ["M9", 70.608, 174.470], ["M9", 70.608, 178.470], ["M9", 70.608, 182.470], ["M9", 70.608, 186.470],
    ["M9", 74.808, 170.470], ["M9", 74.808, 174.470], ["M9", 74.808, 178.470], ["M9", 74.808, 182.470], ["M9", 74.808, 186.470],
    ["M9", 62.208, 220.470], ["M9", 62.208, 224.470], ["M9", 62.208, 228.470], ["M9", 62.208, 232.470], ["M9", 62.208, 236.470],
    ["M9", 66.408, 220.470], ["M9", 66.408, 224.470], ["M9", 66.408, 228.470], ["M9", 66.408, 232.470], ["M9", 66.408, 236.470],
    ["M9", 70.608, 220.470], ["M9", 70.608, 224.470], ["M9", 70.608, 228.470], ["M9", 70.608, 232.470], ["M9", 70.608, 236.470],
    ["M9", 74.808, 220.470], ["M9", 74.808, 224.470], ["M9", 74.808, 228.470], ["M9", 74.808, 232.470], ["M9", 74.808, 236.470],
    ["M9", 62.208, 270.470], ["M9", 62.208, 274.470], ["M9", 62.208, 278.470], ["M9", 62.208, 282.470], ["M9", 62.208, 286.470],
    ["M9", 66.408, 270.470], ["M9", 66.408, 274.470], ["M9", 66.408, 278.470], ["M9", 66.408, 282.470], ["M9", 66.408, 286.470],
    ["M9", 70.608, 270.470], ["M9", 70.608, 274.470], ["M9", 70.608, 278.470], ["M9", 70.608, 282.470], ["M9", 70.608, 286.470],
    ["M9", 74.808, 270.470], ["M9", 74.808, 274.470], ["M9", 74.808, 278.470], ["M9", 74.808, 282.470], ["M9", 74.808, 286.470],
    ["M9", 62.208, 320.470], ["M9", 62.208, 324.470], ["M9", 62.208, 328.470], ["M9", 62.208, 332.470], ["M9", 62.208, 336.470],
    ["M9", 66.408, 320.470], ["M9", 66.408, 324.470], ["M9", 66.408, 328.470], ["M9", 66.408, 332.470], ["M9", 66.408, 336.470],
    ["M9", 70.608, 320.470], ["M9", 70.608, 324.470], ["M9", 70.608, 328.470], ["M9", 70.608, 332.470], ["M9", 70.608, 336.470],
    ["M9", 74.808, 320.470], ["M9", 74.808, 324.470], ["M9", 74.808, 328.470], ["M9", 74.808, 332.470], ["M9", 74.808, 336.470],
    ["M9", 112.608, 20.470], ["M9", 112.608, 24.470], ["M9", 112.608, 28.470], ["M9", 112.608, 32.470], ["M9", 112.608, 36.470],
    ["M9", 116.808, 20.470], ["M9", 116.808, 24.470], ["M9", 116.808, 28.470], ["M9", 116.808, 32.470], ["M9", 116.808, 36.470],
    ["M9", 121.008, 20.470], ["M9", 121.008, 24.470], ["M9", 121.008, 28.470], ["M9", 121.008, 32.470], ["M9", 121.008, 36.470],
    ["M9", 125.208, 20.470], ["M9", 125.208, 24.470], ["M9", 125.208, 28.470], ["M9", 125.208, 32.470], ["M9", 125.208, 36.470],
    ["M9", 112.608, 70.470], ["M9", 112.608, 74.470], ["M9", 112.608, 78.470], ["M9", 112.608, 82.470], ["M9", 112.608, 86.470],
    ["M9", 116.808, 70.470], ["M9", 116.808, 74.470], ["M9", 116.808, 78.470], ["M9", 116.808, 82.470], ["M9", 116.808, 86.470],
    ["M9", 121.008, 70.470], ["M9", 121.008, 74.470], ["M9", 121.008, 78.470], ["M9", 121.008, 82.470], ["M9", 121.008, 86.470],
    ["M9", 125.208, 70.470], ["M9", 125.208, 74.470], ["M9", 125.208, 78.470], ["M9", 125.208, 82.470], ["M9", 125.208, 86.470],
    ["M9", 112.608, 120.470], ["M9", 112.608, 124.470], ["M9", 112.608, 128.470], ["M9", 112.608, 132.470], ["M9", 112.608, 136.470],
    ["M9", 116.808, 120.470], ["M9", 116.808, 124.470], ["M9", 116.808, 128.470], ["M9", 116.808, 132.470], ["M9", 116.808, 136.470],
    ["M9", 121.008, 120.470], ["M9", 121.008, 124.470], ["M9", 121.008, 128.470], ["M9", 121.008, 132.470], ["M9", 121.008, 136.470],
    ["M9", 125.208, 120.470], ["M9", 125.208, 124.470], ["M9", 125.208, 128.470], ["M9", 125.208, 132.470], ["M9", 125.208, 136.470],
    ["M9", 112.608, 170.470], ["M9", 112.608, 174.470], ["M9", 112.608, 178.470], ["M9", 112.608, 182.470], ["M9", 112.608, 186.470],
    ["M9", 116.808, 170.470], ["M9", 116.808, 174.470], ["M9", 116.808, 178.470], ["M9", 116.808, 182.470], ["M9", 116.808, 186.470],
    ["M9", 121.008, 170.470], ["M9", 121.008, 174.470], ["M9", 121.008, 178.470], ["M9", 121.008, 182.470], ["M9", 121.008, 186.470],
    ["M9", 125.208, 170.470], ["M9", 125.208, 174.470], ["M9", 125.208, 178.470], ["M9", 125.208, 182.470], ["M9", 125.208, 186.470],
    ["M9", 112.608, 220.470], ["M9", 112.608, 224.470], ["M9", 112.608, 228.470], ["M9", 112.608, 232.470], ["M9", 112.608, 236.470],
    ["M9", 116.808, 220.470], ["M9", 116.808, 224.470], ["M9", 116.808, 228.470], ["M9", 116.808, 232.470], ["M9", 116.808, 236.470],
    ["M9", 121.008, 220.470], ["M9", 121.008, 224.470], ["M9", 121.008, 228.470], ["M9", 121.008, 232.470], ["M9", 121.008, 236.470],
    ["M9", 125.208, 220.470], ["M9", 125.208, 224.470], ["M9", 125.208, 228.470], ["M9", 125.208, 232.470], ["M9", 125.208, 236.470],
    ["M9", 112.608, 270.470], ["M9", 112.608, 274.470], ["M9", 112.608, 278.470], ["M9", 112.608, 282.470], ["M9", 112.608, 286.470],
    ["M9", 116.808, 270.470], ["M9", 116.808, 274.470], ["M9", 116.808, 278.470], ["M9", 116.808, 282.470], ["M9", 116.808, 286.470],
    ["M9", 121.008, 270.470], ["M9", 121.008, 274.470], ["M9", 121.008, 278.470], ["M9", 121.008, 282.470], ["M9", 121.008, 286.470],
    ["M9", 125.208, 270.470], ["M9", 125.208, 274.470], ["M9", 125.208, 278.470], ["M9", 125.208, 282.470], ["M9", 125.208, 286.470],
    ["M9", 112.608, 320.470], ["M9", 112.608, 324.470], ["M9", 112.608, 328.470], ["M9", 112.608, 332.470], ["M9", 112.608, 336.470],
    ["M9", 116.808, 320.470], ["M9", 116.808, 324.470], ["M9", 116.808, 328.470], ["M9", 116.808, 332.470], ["M9", 116.808, 336.470],
    ["M9", 121.008, 320.470], ["M9", 121.008, 324.470], ["M9", 121.008, 328.470], ["M9", 121.008, 332.470], ["M9", 121.008, 336.470],
    ["M9", 125.208, 320.470], ["M9", 125.208, 324.470], ["M9", 125.208, 328.470], ["M9", 125.208, 332.470], ["M9", 125.208, 336.470],
    ["M9", 163.008, 20.470], ["M9", 163.008, 24.470], ["M9", 163.008, 28.470], ["M9", 163.008, 32.470], ["M9", 163.008, 36.470],
    ["M9", 167.208, 20.470], ["M9", 167.208, 24.470], ["M9", 167.208, 28.470], ["M9", 167.208, 32.470], ["M9", 167.208, 36.470],
    ["M9", 171.408, 20.470], ["M9", 171.408, 24.470], ["M9", 171.408, 28.470], ["M9", 171.408, 32.470], ["M9", 171.408, 36.470],
    ["M9", 175.608, 20.470], ["M9", 175.608, 24.470], ["M9", 175.608, 28.470], ["M9", 175.608, 32.470], ["M9", 175.608, 36.470],
    ["M9", 163.008, 70.470], ["M9", 163.008, 74.470], ["M9", 163.008, 78.470], ["M9", 163.008, 82.470], ["M9", 163.008, 86.470],
    ["M9", 167.208, 70.470], ["M9", 167.208, 74.470], ["M9", 167.208, 78.470], ["M9", 167.208, 82.470], ["M9", 167.208, 86.470],
    ["M9", 171.408, 70.470], ["M9", 171.408, 74.470], ["M9", 171.408, 78.470], ["M9", 171.408, 82.470], ["M9", 171.408, 86.470],
    ["M9", 175.608, 70.470], ["M9", 175.608, 74.470], ["M9", 175.608, 78.470], ["M9", 175.608, 82.470], ["M9", 175.608, 86.470],
    ["M9", 163.008, 120.470], ["M9", 163.008, 124.470], ["M9", 163.008, 128.470], ["M9", 163.008, 132.470], ["M9", 163.008, 136.470],
    ["M9", 167.208, 120.470], ["M9", 167.208, 124.470], ["M9", 167.208, 128.470], ["M9", 167.208, 132.470], ["M9", 167.208, 136.470],
    ["M9", 171.408, 120.470], ["M9", 171.408, 124.470], ["M9", 171.408, 128.470], ["M9", 171.408, 132.470], ["M9", 171.408, 136.470],
    ["M9", 175.608, 120.470], ["M9", 175.608, 124.470], ["M9", 175.608, 128.470], ["M9", 175.608, 132.470], ["M9", 175.608, 136.470],
    ["M9", 163.008, 170.470], ["M9", 163.008, 174.470], ["M9", 163.008, 178.470], ["M9", 163.008, 182.470], ["M9", 163.008, 186.470],
    ["M9", 167.208, 170.470], ["M9", 167.208, 174.470], ["M9", 167.208, 178.470], ["M9", 167.208, 182.470], ["M9", 167.208, 186.470],
    ["M9", 171.408, 170.470], ["M9", 171.408, 174.470], ["M9", 171.408, 178.470], ["M9", 171.408, 182.470], ["M9", 171.408, 186.470],
    ["M9", 175.608, 170.470], ["M9", 175.608, 174.470], ["M9", 175.608, 178.470], ["M9", 175.608, 182.470], ["M9", 175.608, 186.470],
    ["M9", 163.008, 220.470], ["M9", 163.008, 224.470], ["M9", 163.008, 228.470], ["M9", 163.008, 232.470], ["M9", 163.008, 236.470],
    ["M9", 167.208, 220.470], ["M9", 167.208, 224.470], ["M9", 167.208, 228.470], ["M9", 167.208, 232.470], ["M9", 167.208, 236.470],
    ["M9", 171.408, 220.470], ["M9", 171.408, 224.470], ["M9", 171.408, 228.470], ["M9", 171.408, 232.470], ["M9", 171.408, 236.470],
    ["M9", 175.608, 220.470], ["M9", 175.608, 224.470], ["M9", 175.608, 228.470], ["M9", 175.608, 232.470], ["M9", 175.608, 236.470],
    ["M9", 163.008, 270.470], ["M9", 163.008, 274.470], ["M9", 163.008, 278.470], ["M9", 163.008, 282.470], ["M9", 163.008, 286.470],
    ["M9", 167.208, 270.470], ["M9", 167.208, 274.470], ["M9", 167.208, 278.470], ["M9", 167.208, 282.470], ["M9", 167.208, 286.470],
    ["M9", 171.408, 270.470], ["M9", 171.408, 274.470], ["M9", 171.408, 278.470], ["M9", 171.408, 282.470], ["M9", 171.408, 286.470],
    ["M9", 175.608, 270.470], ["M9", 175.608, 274.470], ["M9", 175.608, 278.470], ["M9", 175.608, 282.470], ["M9", 175.608, 286.470],
    ["M9", 163.008, 320.470], ["M9", 163.008, 324.470], ["M9", 163.008, 328.470], ["M9", 163.008, 332.470], ["M9", 163.008, 336.470],
    ["M9", 167.208, 320.470], ["M9", 167.208, 324.470], ["M9", 167.208, 328.470], ["M9", 167.208, 332.470], ["M9", 167.208, 336.470],
    ["M9", 171.408, 320.470], ["M9", 171.408, 324.470], ["M9", 171.408, 328.470], ["M9", 171.408, 332.470], ["M9", 171.408, 336.470],
    ["M9", 175.608, 320.470], ["M9", 175.608, 324.470], ["M9", 175.608, 328.470], ["M9", 175.608, 332.470], ["M9", 175.608, 336.470],
    ["M9", 213.408, 20.470], ["M9", 213.408, 24.470], ["M9", 213.408, 28.470], ["M9", 213.408, 32.470], ["M9", 213.408, 36.470],
    ["M9", 217.608, 20.470], ["M9", 217.608, 24.470], ["M9", 217.608, 28.470], ["M9", 217.608, 32.470], ["M9", 217.608, 36.470],
    ["M9", 221.808, 20.470], ["M9", 221.808, 24.470], ["M9", 221.808, 28.470], ["M9", 221.808, 32.470], ["M9", 221.808, 36.470],
    ["M9", 226.008, 20.470], ["M9", 226.008, 24.470], ["M9", 226.008, 28.470], ["M9", 226.008, 32.470], ["M9", 226.008, 36.470],
    ["M9", 213.408, 70.470], ["M9", 213.408, 74.470], ["M9", 213.408, 78.470], ["M9", 213.408, 82.470], ["M9", 213.408, 86.470],
    ["M9", 217.608, 70.470], ["M9", 217.608, 74.470], ["M9", 217.608, 78.470], ["M9", 217.608, 82.470], ["M9", 217.608, 86.470],
    ["M9", 221.808, 70.470], ["M9", 221.808, 74.470], ["M9", 221.808, 78.470], ["M9", 221.808, 82.470], ["M9", 221.808, 86.470],
    ["M9", 226.008, 70.470], ["M9", 226.008, 74.470], ["M9", 226.008, 78.470], ["M9", 226.008, 82.470], ["M9", 226.008, 86.470],
    ["M9", 213.408, 120.470], ["M9", 213.408, 124.470], ["M9", 213.408, 128.470], ["M9", 213.408, 132.470], ["M9", 213.408, 136.470],
    ["M9", 217.608, 120.470], ["M9", 217.608, 124.470], ["M9", 217.608, 128.470], ["M9", 217.608, 132.470], ["M9", 217.608, 136.470],
    ["M9", 221.808, 120.470], ["M9", 221.808, 124.470], ["M9", 221.808, 128.470], ["M9", 221.808, 132.470], ["M9", 221.808, 136.470],
    ["M9", 226.008, 120.470], ["M9", 226.008, 124.470], ["M9", 226.008, 128.470], ["M9", 226.008, 132.470], ["M9", 226.008, 136.470],
    ["M9", 213.408, 170.470], ["M9", 213.408, 174.470], ["M9", 213.408, 178.470], ["M9", 213.408, 182.470], ["M9", 213.408, 186.470],
    ["M9", 217.608, 170.470], ["M9", 217.608, 174.470], ["M9", 217.608, 178.470], ["M9", 217.608, 182.470], ["M9", 217.608, 186.470],
    ["M9", 221.808, 170.470], ["M9", 221.808, 174.470], ["M9", 221.808, 178.470], ["M9", 221.808, 182.470], ["M9", 221.808, 186.470],
    ["M9", 226.008, 170.470], ["M9", 226.008, 174.470], ["M9", 226.008, 178.470], ["M9", 226.008, 182.470], ["M9", 226.008, 186.470],
    ["M9", 213.408, 220.470], ["M9", 213.408, 224.470], ["M9", 213.408, 228.470], ["M9", 213.408, 232.470], ["M9", 213.408, 236.470],
    ["M9", 217.608, 220.470], ["M9", 217.608, 224.470], ["M9", 217.608, 228.470], ["M9", 217.608, 232.470], ["M9", 217.608, 236.470],
    ["M9", 221.808, 220.470], ["M9", 221.808, 224.470], ["M9", 221.808, 228.470], ["M9", 221.808, 232.470], ["M9", 221.808, 236.470],
    ["M9", 226.008, 220.470], ["M9", 226.008, 224.470], ["M9", 226.008, 228.470], ["M9", 226.008, 232.470], ["M9", 226.008, 236.470],
    ["M9", 213.408, 270.470], ["M9", 213.408, 274.470], ["M9", 213.408, 278.470], ["M9", 213.408, 282.470], ["M9", 213.408, 286.470],
    ["M9", 217.608, 270.470], ["M9", 217.608, 274.470], ["M9", 217.608, 278.470], ["M9", 217.608, 282.470], ["M9", 217.608, 286.470],
    ["M9", 221.808, 270.470], ["M9", 221.808, 274.470], ["M9", 221.808, 278.470], ["M9", 221.808, 282.470], ["M9", 221.808, 286.470],
    ["M9", 226.008, 270.470], ["M9", 226.008, 274.470], ["M9", 226.008, 278.470], ["M9", 226.008, 282.470], ["M9", 226.008, 286.470],
    ["M9", 213.408, 320.470], ["M9", 213.408, 324.470], ["M9", 213.408, 328.470], ["M9", 213.408, 332.470], ["M9", 213.408, 336.470],
    ["M9", 217.608, 320.470], ["M9", 217.608, 324.470], ["M9", 217.608, 328.470], ["M9", 217.608, 332.470], ["M9", 217.608, 336.470],
    ["M9", 221.808, 320.470], ["M9", 221.808, 324.470], ["M9", 221.808, 328.470], ["M9", 221.808, 332.470], ["M9", 221.808, 336.470],
    ["M9", 226.008, 320.470], ["M9", 226.008, 324.470], ["M9", 226.008, 328.470], ["M9", 226.008, 332.470], ["M9", 226.008, 336.470],
]
sources.VSS = [
    ["M9", 13.908, 45.470], ["M9", 13.908, 49.470], ["M9", 13.908, 53.470], ["M9", 13.908, 57.470], ["M9", 13.908, 61.470],
    ["M9", 18.108, 45.470], ["M9", 18.108, 49.470], ["M9", 18.108, 53.470], ["M9", 18.108, 57.470], ["M9", 18.108, 61.470],
    ["M9", 22.308, 45.470], ["M9", 22.308, 49.470], ["M9", 22.308, 53.470], ["M9", 22.308, 57.470], ["M9", 22.308, 61.470],
    ["M9", 26.508, 45.470], ["M9", 26.508, 49.470], ["M9", 26.508, 53.470], ["M9", 26.508, 57.470], ["M9", 26.508, 61.470],
    ["M9", 13.908, 95.470], ["M9", 13.908, 99.470], ["M9", 13.908, 103.470], ["M9", 13.908, 107.470], ["M9", 13.908, 111.470],
    ["M9", 18.108, 95.470], ["M9", 18.108, 99.470], ["M9", 18.108, 103.470], ["M9", 18.108, 107.470], ["M9", 18.108, 111.470],
    ["M9", 22.308, 95.470], ["M9", 22.308, 99.470], ["M9", 22.308, 103.470], ["M9", 22.308, 107.470], ["M9", 22.308, 111.470],
    ["M9", 26.508, 95.470], ["M9", 26.508, 99.470], ["M9", 26.508, 103.470], ["M9", 26.508, 107.470], ["M9", 26.508, 111.470],
    ["M9", 13.908, 145.470], ["M9", 13.908, 149.470], ["M9", 13.908, 153.470], ["M9", 13.908, 157.470], ["M9", 13.908, 161.470],
    ["M9", 18.108, 145.470], ["M9", 18.108, 149.470], ["M9", 18.108, 153.470], ["M9", 18.108, 157.470], ["M9", 18.108, 161.470],
    ["M9", 22.308, 145.470], ["M9", 22.308, 149.470], ["M9", 22.308, 153.470], ["M9", 22.308, 157.470], ["M9", 22.308, 161.470],
    ["M9", 26.508, 145.470], ["M9", 26.508, 149.470], ["M9", 26.508, 153.470], ["M9", 26.508, 157.470], ["M9", 26.508, 161.470],
    ["M9", 13.908, 195.470], ["M9", 13.908, 199.470], ["M9", 13.908, 203.470], ["M9", 13.908, 207.470], ["M9", 13.908, 211.470],
    ["M9", 18.108, 195.470], ["M9", 18.108, 199.470], ["M9", 18.108, 203.470], ["M9", 18.108, 207.470], ["M9", 18.108, 211.470],
    ["M9", 22.308, 195.470], ["M9", 22.308, 199.470], ["M9", 22.308, 203.470], ["M9", 22.308, 207.470], ["M9", 22.308, 211.470],
    ["M9", 26.508, 195.470], ["M9", 26.508, 199.470], ["M9", 26.508, 203.470], ["M9", 26.508, 207.470], ["M9", 26.508, 211.470],
    ["M9", 13.908, 245.470], ["M9", 13.908, 249.470], ["M9", 13.908, 253.470], ["M9", 13.908, 257.470], ["M9", 13.908, 261.470],
    ["M9", 18.108, 245.470], ["M9", 18.108, 249.470], ["M9", 18.108, 253.470], ["M9", 18.108, 257.470], ["M9", 18.108, 261.470],
    ["M9", 22.308, 245.470], ["M9", 22.308, 249.470], ["M9", 22.308, 253.470], ["M9", 22.308, 257.470], ["M9", 22.308, 261.470],
    ["M9", 26.508, 245.470], ["M9", 26.508, 249.470], ["M9", 26.508, 253.470], ["M9", 26.508, 257.470], ["M9", 26.508, 261.470],
    ["M9", 13.908, 295.470], ["M9", 13.908, 299.470], ["M9", 13.908, 303.470], ["M9", 13.908, 307.470], ["M9", 13.908, 311.470],
    ["M9", 18.108, 295.470], ["M9", 18.108, 299.470], ["M9", 18.108, 303.470], ["M9", 18.108, 307.470], ["M9", 18.108, 311.470],
    ["M9", 22.308, 295.470], ["M9", 22.308, 299.470], ["M9", 22.308, 303.470], ["M9", 22.308, 307.470], ["M9", 22.308, 311.470],
    ["M9", 26.508, 295.470], ["M9", 26.508, 299.470], ["M9", 26.508, 303.470], ["M9", 26.508, 307.470], ["M9", 26.508, 311.470],
    ["M9", 64.308, 45.470], ["M9", 64.308, 49.470], ["M9", 64.308, 53.470], ["M9", 64.308, 57.470], ["M9", 64.308, 61.470],
    ["M9", 68.508, 45.470], ["M9", 68.508, 49.470], ["M9", 68.508, 53.470], ["M9", 68.508, 57.470], ["M9", 68.508, 61.470],
    ["M9", 72.708, 45.470], ["M9", 72.708, 49.470], ["M9", 72.708, 53.470], ["M9", 72.708, 57.470], ["M9", 72.708, 61.470],
    ["M9", 76.908, 45.470], ["M9", 76.908, 49.470], ["M9", 76.908, 53.470], ["M9", 76.908, 57.470], ["M9", 76.908, 61.470],
    ["M9", 64.308, 95.470], ["M9", 64.308, 99.470], ["M9", 64.308, 103.470], ["M9", 64.308, 107.470], ["M9", 64.308, 111.470],
    ["M9", 68.508, 95.470], ["M9", 68.508, 99.470], ["M9", 68.508, 103.470], ["M9", 68.508, 107.470], ["M9", 68.508, 111.470],
    ["M9", 72.708, 95.470], ["M9", 72.708, 99.470], ["M9", 72.708, 103.470], ["M9", 72.708, 107.470], ["M9", 72.708, 111.470],
    ["M9", 76.908, 95.470], ["M9", 76.908, 99.470], ["M9", 76.908, 103.470], ["M9", 76.908, 107.470], ["M9", 76.908, 111.470],
    ["M9", 64.308, 145.470], ["M9", 64.308, 149.470], ["M9", 64.308, 153.470], ["M9", 64.308, 157.470], ["M9", 64.308, 161.470],
    ["M9", 68.508, 145.470], ["M9", 68.508, 149.470], ["M9", 68.508, 153.470], ["M9", 68.508, 157.470], ["M9", 68.508, 161.470],
    ["M9", 72.708, 145.470], ["M9", 72.708, 149.470], ["M9", 72.708, 153.470], ["M9", 72.708, 157.470], ["M9", 72.708, 161.470],
    ["M9", 76.908, 145.470], ["M9", 76.908, 149.470], ["M9", 76.908, 153.470], ["M9", 76.908, 157.470], ["M9", 76.908, 161.470],
    ["M9", 64.308, 195.470], ["M9", 64.308, 199.470], ["M9", 64.308, 203.470], ["M9", 64.308, 207.470], ["M9", 64.308, 211.470],
    ["M9", 68.508, 195.470], ["M9", 68.508, 199.470], ["M9", 68.508, 203.470], ["M9", 68.508, 207.470], ["M9", 68.508, 211.470],
    ["M9", 72.708, 195.470], ["M9", 72.708, 199.470], ["M9", 72.708, 203.470], ["M9", 72.708, 207.470], ["M9", 72.708, 211.470],
    ["M9", 76.908, 195.470], ["M9", 76.908, 199.470], ["M9", 76.908, 203.470], ["M9", 76.908, 207.470], ["M9", 76.908, 211.470],
    ["M9", 64.308, 245.470], ["M9", 64.308, 249.470], ["M9", 64.308, 253.470], ["M9", 64.308, 257.470], ["M9", 64.308, 261.470],
    ["M9", 68.508, 245.470], ["M9", 68.508, 249.470], ["M9", 68.508, 253.470], ["M9", 68.508, 257.470], ["M9", 68.508, 261.470],
    ["M9", 72.708, 245.470], ["M9", 72.708, 249.470], ["M9", 72.708, 253.470], ["M9", 72.708, 257.470], ["M9", 72.708, 261.470],
    ["M9", 76.908, 245.470], ["M9", 76.908, 249.470], ["M9", 76.908, 253.470], ["M9", 76.908, 257.470], ["M9", 76.908, 261.470],
    ["M9", 64.308, 295.470], ["M9", 64.308, 299.470], ["M9", 64.308, 303.470], ["M9", 64.308, 307.470], ["M9", 64.308, 311.470],
    ["M9", 68.508, 295.470], ["M9", 68.508, 299.470], ["M9", 68.508, 303.470], ["M9", 68.508, 307.470], ["M9", 68.508, 311.470],
    ["M9", 72.708, 295.470], ["M9", 72.708, 299.470], ["M9", 72.708, 303.470], ["M9", 72.708, 307.470], ["M9", 72.708, 311.470],
    ["M9", 76.908, 295.470], ["M9", 76.908, 299.470], ["M9", 76.908, 303.470], ["M9", 76.908, 307.470], ["M9", 76.908, 311.470],
    ["M9", 114.708, 45.470], ["M9", 114.708, 49.470], ["M9", 114.708, 53.470], ["M9", 114.708, 57.470], ["M9", 114.708, 61.470],
    ["M9", 118.908, 45.470], ["M9", 118.908, 49.470], ["M9", 118.908, 53.470], ["M9", 118.908, 57.470], ["M9", 118.908, 61.470],
    ["M9", 123.108, 45.470], ["M9", 123.108, 49.470], ["M9", 123.108, 53.470], ["M9", 123.108, 57.470], ["M9", 123.108, 61.470],
    ["M9", 114.708, 95.470], ["M9", 114.708, 99.470], ["M9", 114.708, 103.470], ["M9", 114.708, 107.470], ["M9", 114.708, 111.470],
    ["M9", 118.908, 95.470], ["M9", 118.908, 99.470], ["M9", 118.908, 103.470], ["M9", 118.908, 107.470], ["M9", 118.908, 111.470],
    ["M9", 123.108, 95.470], ["M9", 123.108, 99.470], ["M9", 123.108, 103.470], ["M9", 123.108, 107.470], ["M9", 123.108, 111.470],
    ["M9", 114.708, 145.470], ["M9", 114.708, 149.470], ["M9", 114.708, 153.470], ["M9", 114.708, 157.470], ["M9", 114.708, 161.470],
    ["M9", 118.908, 145.470], ["M9", 118.908, 149.470], ["M9", 118.908, 153.470], ["M9", 118.908, 157.470], ["M9", 118.908, 161.470],
    ["M9", 123.108, 145.470], ["M9", 123.108, 149.470], ["M9", 123.108, 153.470], ["M9", 123.108, 157.470], ["M9", 123.108, 161.470],
    ["M9", 114.708, 195.470], ["M9", 114.708, 199.470], ["M9", 114.708, 203.470], ["M9", 114.708, 207.470], ["M9", 114.708, 211.470],
    ["M9", 118.908, 195.470], ["M9", 118.908, 199.470], ["M9", 118.908, 203.470], ["M9", 118.908, 207.470], ["M9", 118.908, 211.470],
    ["M9", 123.108, 195.470], ["M9", 123.108, 199.470], ["M9", 123.108, 203.470], ["M9", 123.108, 207.470], ["M9", 123.108, 211.470],
    ["M9", 114.708, 245.470], ["M9", 114.708, 249.470], ["M9", 114.708, 253.470], ["M9", 114.708, 257.470], ["M9", 114.708, 261.470],
    ["M9", 118.908, 245.470], ["M9", 118.908, 249.470], ["M9", 118.908, 253.470], ["M9", 118.908, 257.470], ["M9", 118.908, 261.470],
    ["M9", 123.108, 245.470], ["M9", 123.108, 249.470], ["M9", 123.108, 253.470], ["M9", 123.108, 257.470], ["M9", 123.108, 261.470],
    ["M9", 114.708, 295.470], ["M9", 114.708, 299.470], ["M9", 114.708, 303.470], ["M9", 114.708, 307.470], ["M9", 114.708, 311.470],
    ["M9", 118.908, 295.470], ["M9", 118.908, 299.470], ["M9", 118.908, 303.470], ["M9", 118.908, 307.470], ["M9", 118.908, 311.470],
    ["M9", 123.108, 295.470], ["M9", 123.108, 299.470], ["M9", 123.108, 303.470], ["M9", 123.108, 307.470], ["M9", 123.108, 311.470],
    ["M9", 165.108, 45.470], ["M9", 165.108, 49.470], ["M9", 165.108, 53.470], ["M9", 165.108, 57.470], ["M9", 165.108, 61.470],
    ["M9", 169.308, 45.470], ["M9", 169.308, 49.470], ["M9", 169.308, 53.470], ["M9", 169.308, 57.470], ["M9", 169.308, 61.470],
    ["M9", 173.508, 45.470], ["M9", 173.508, 49.470], ["M9", 173.508, 53.470], ["M9", 173.508, 57.470], ["M9", 173.508, 61.470],
    ["M9", 165.108, 95.470], ["M9", 165.108, 99.470], ["M9", 165.108, 103.470], ["M9", 165.108, 107.470], ["M9", 165.108, 111.470],
    ["M9", 169.308, 95.470], ["M9", 169.308, 99.470], ["M9", 169.308, 103.470], ["M9", 169.308, 107.470], ["M9", 169.308, 111.470],
    ["M9", 173.508, 95.470], ["M9", 173.508, 99.470], ["M9", 173.508, 103.470], ["M9", 173.508, 107.470], ["M9", 173.508, 111.470],
    ["M9", 165.108, 145.470], ["M9", 165.108, 149.470], ["M9", 165.108, 153.470], ["M9", 165.108, 157.470], ["M9", 165.108, 161.470],
    ["M9", 169.308, 145.470], ["M9", 169.308, 149.470], ["M9", 169.308, 153.470], ["M9", 169.308, 157.470], ["M9", 169.308, 161.470],
    ["M9", 173.508, 145.470], ["M9", 173.508, 149.470], ["M9", 173.508, 153.470], ["M9", 173.508, 157.470], ["M9", 173.508, 161.470],
    ["M9", 165.108, 195.470], ["M9", 165.108, 199.470], ["M9", 165.108, 203.470], ["M9", 165.108, 207.470], ["M9", 165.108, 211.470],
    ["M9", 169.308, 195.470], ["M9", 169.308, 199.470], ["M9", 169.308, 203.470], ["M9", 169.308, 207.470], ["M9", 169.308, 211.470],
    ["M9", 173.508, 195.470], ["M9", 173.508, 199.470], ["M9", 173.508, 203.470], ["M9", 173.508, 207.470], ["M9", 173.508, 211.470],
    ["M9", 165.108, 245.470], ["M9", 165.108, 249.470], ["M9", 165.108, 253.470], ["M9", 165.108, 257.470], ["M9", 165.108, 261.470],
    ["M9", 169.308, 245.470], ["M9", 169.308, 249.470], ["M9", 169.308, 253.470], ["M9", 169.308, 257.470], ["M9", 169.308, 261.470],
    ["M9", 173.508, 245.470], ["M9", 173.508, 249.470], ["M9", 173.508, 253.470], ["M9", 173.508, 257.470], ["M9", 173.508, 261.470],
    ["M9", 165.108, 295.470], ["M9", 165.108, 299.470], ["M9", 165.108, 303.470], ["M9", 165.108, 307.470], ["M9", 165.108, 311.470],
    ["M9", 169.308, 295.470], ["M9", 169.308, 299.470], ["M9", 169.308, 303.470], ["M9", 169.308, 307.470], ["M9", 169.308, 311.470],
    ["M9", 173.508, 295.470], ["M9", 173.508, 299.470], ["M9", 173.508, 303.470], ["M9", 173.508, 307.470], ["M9", 173.508, 311.470],
    ["M9", 211.308, 45.470], ["M9", 211.308, 49.470], ["M9", 211.308, 53.470], ["M9", 211.308, 57.470], ["M9", 211.308, 61.470],
    ["M9", 215.508, 45.470], ["M9", 215.508, 49.470], ["M9", 215.508, 53.470], ["M9", 215.508, 57.470], ["M9", 215.508, 61.470],
    ["M9", 219.708, 45.470], ["M9", 219.708, 49.470], ["M9", 219.708, 53.470], ["M9", 219.708, 57.470], ["M9", 219.708, 61.470],
    ["M9", 223.908, 45.470], ["M9", 223.908, 49.470], ["M9", 223.908, 53.470], ["M9", 223.908, 57.470], ["M9", 223.908, 61.470],
    ["M9", 211.308, 95.470], ["M9", 211.308, 99.470], ["M9", 211.308, 103.470], ["M9", 211.308, 107.470], ["M9", 211.308, 111.470],
    ["M9", 215.508, 95.470], ["M9", 215.508, 99.470], ["M9", 215.508, 103.470], ["M9", 215.508, 107.470], ["M9", 215.508, 111.470],
    ["M9", 219.708, 95.470], ["M9", 219.708, 99.470], ["M9", 219.708, 103.470], ["M9", 219.708, 107.470], ["M9", 219.708, 111.470],
    ["M9", 223.908, 95.470], ["M9", 223.908, 99.470], ["M9", 223.908, 103.470], ["M9", 223.908, 107.470], ["M9", 223.908, 111.470],
    ["M9", 211.308, 145.470], ["M9", 211.308, 149.470], ["M9", 211.308, 153.470], ["M9", 211.308, 157.470], ["M9", 211.308, 161.470],
    ["M9", 215.508, 145.470], ["M9", 215.508, 149.470], ["M9", 215.508, 153.470], ["M9", 215.508, 157.470], ["M9", 215.508, 161.470],
    ["M9", 219.708, 145.470], ["M9", 219.708, 149.470], ["M9", 219.708, 153.470], ["M9", 219.708, 157.470], ["M9", 219.708, 161.470],
    ["M9", 223.908, 145.470], ["M9", 223.908, 149.470], ["M9", 223.908, 153.470], ["M9", 223.908, 157.470], ["M9", 223.908, 161.470],
    ["M9", 211.308, 195.470], ["M9", 211.308, 199.470], ["M9", 211.308, 203.470], ["M9", 211.308, 207.470], ["M9", 211.308, 211.470],
    ["M9", 215.508, 195.470], ["M9", 215.508, 199.470], ["M9", 215.508, 203.470], ["M9", 215.508, 207.470], ["M9", 215.508, 211.470],
    ["M9", 219.708, 195.470], ["M9", 219.708, 199.470], ["M9", 219.708, 203.470], ["M9", 219.708, 207.470], ["M9", 219.708, 211.470],
    ["M9", 223.908, 195.470], ["M9", 223.908, 199.470], ["M9", 223.908, 203.470], ["M9", 223.908, 207.470], ["M9", 223.908, 211.470],
    ["M9", 211.308, 245.470], ["M9", 211.308, 249.470], ["M9", 211.308, 253.470], ["M9", 211.308, 257.470], ["M9", 211.308, 261.470],
    ["M9", 215.508, 245.470], ["M9", 215.508, 249.470], ["M9", 215.508, 253.470], ["M9", 215.508, 257.470], ["M9", 215.508, 261.470],
    ["M9", 219.708, 245.470], ["M9", 219.708, 249.470], ["M9", 219.708, 253.470], ["M9", 219.708, 257.470], ["M9", 219.708, 261.470],
    ["M9", 223.908, 245.470], ["M9", 223.908, 249.470], ["M9", 223.908, 253.470], ["M9", 223.908, 257.470], ["M9", 223.908, 261.470],
    ["M9", 211.308, 295.470], ["M9", 211.308, 299.470], ["M9", 211.308, 303.470], ["M9", 211.308, 307.470], ["M9", 211.308, 311.470],
    ["M9", 215.508, 295.470], ["M9", 215.508, 299.470], ["M9", 215.508, 303.470], ["M9", 215.508, 307.470], ["M9", 215.508, 311.470],
    ["M9", 219.708, 295.470], ["M9", 219.708, 299.470], ["M9", 219.708, 303.470], ["M9", 219.708, 307.470], ["M9", 219.708, 311.470],
    ["M9", 223.908, 295.470], ["M9", 223.908, 299.470], ["M9", 223.908, 303.470], ["M9", 223.908, 307.470], ["M9", 223.908, 311.470],
]

[[macro]]
name = "fakeregfile_128x64"
model = ["rtl/macros/fakeregfile_128x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["rtl/macros/fakeregfile_64x64.v"]

[[macro]]
name = "rs_ring"
lef = "build/rs_ring/views/rs_ring.lef"
gds = "build/rs_ring/final.gds"
lib = { slow = "build/rs_ring/views/rs_ring_slow.lib", typical = "build/rs_ring/views/rs_ring_typical.lib", fast = "build/rs_ring/views/rs_ring_fast.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

# The partitions' views carry the partition's own 5% derates (10% on its
# register files) on every arc, clock-to-output included, so the top's
# constraints time the partition cells at 1.0 rather than derate them twice
[timing]
depth_derates = "the partitions' timing views already carry the partition's own 5% early and late derates (10% on its register files) on every arc, so the top takes their arcs at 1.0; flat timing of the stop times the same paths with 5% on every cell and net"

# Ports that the specification gives no budget: scan is timed in shift mode,
# straps are static, and clocks and resets only take the driver and load
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "fill_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "outside reset pins, each through a two-flop synchronizer in its own domain"

# Shift mode leaves scan_en free, so the reset pins reach the first stages
# of their synchronizers through the scan flops' D inputs there too.
[[crossing]]
scheme = "reset"
from = ["fab_rst_n", "fill_rst_n", "reg_rst_n"]
to = ["u_fab_reset_sync.stage1", "u_fab_reset_reg_sync.stage1", "u_fill_reset_sync.stage1", "u_reg_reset_sync.stage1"]
modes = ["shift"]
reason = "outside reset pins in shift mode, each through the same two-flop synchronizers as in functional mode"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_port.request", "u_reg_file.ack"]
reason = "register port handshake: the request into fab_clk and the acknowledge back into reg_clk, each through two flops"

[[crossing]]
scheme = "qualified"
from = ["reg_addr", "reg_write", "reg_wdata"]
to = ["u_reg_file.word", "u_reg_file.held_write", "u_reg_file.held_data"]
reason = "the requester holds address, write and data steady while reg_req is high; the fabric captures them only once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_reg_file.read_data"]
to = ["u_reg_port.reg_rdata"]
reason = "read data is held while the fabric acknowledge is high and captured in reg_clk when the synchronized acknowledge rises"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "registers are 32-bit words, so the byte address bits 1 and 0 are ignored (the interface specification, section Register port)"

[[crossing]]
scheme = "static"
from = ["strap_stop_id", "strap_ring_stops", "strap_tile_depth"]
reason = "straps are tied at the chip level and never change while the stop runs"
