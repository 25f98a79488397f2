# Sums of the tile's hand-off files in release 1.1 (build/handoff/SHA256SUMS of run 20), which release 1.2 must keep
d5ac3834062b9b4da10a64176cc16896acc9ec7363745b610d3db5fe3238ae68  ./abt_tile/abt_tile.gds
7149d5caec2fbb9f087f5a4c42d17757c90633cbeb04baf461339428f5cbf20a  ./abt_tile/abt_tile.lef
1e99c6afb06d9145382c6f9110e0094da57d07edd0fc2022612349f261b234d0  ./abt_tile/abt_tile.spef
084a7f2371cb1529666ed5ae8ad3acb913e545c5afda0302080bec2609676e75  ./abt_tile/abt_tile.v
4c58417465e5c51d0e861eacf7a8fb540d6251432ff1796fbd80d06f5e4762a4  ./abt_tile/abt_tile_ff.lib
bba519c70841e539ac25b0a1936c1297a72bbaaa5da76f08d422bf2b2c1dd8e7  ./abt_tile/abt_tile_func.sdc
020196a28dd050aa622dc8126edd5888c93cf0c4fc36d94e86b153465d85aaf4  ./abt_tile/abt_tile_shift.sdc
3618c92b2854f600a0d0e2453b6e7699c874ea530ddb4a9cb9c7bb4c0159840e  ./abt_tile/abt_tile_ss.lib
b4906d4e77237ef29b4201ff4dc6c259ee0198127031c8f3bc385539abfe2bec  ./abt_tile/abt_tile_tt.lib
