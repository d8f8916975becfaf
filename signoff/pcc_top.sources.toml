# generated from the top floorplan by flow/pcc_top/bumps.tcl (make floorplan-top checks that it is current)
[power]
sources.VDD = [["M9", 33.333, 66.470], ["M9", 33.333, 70.470], ["M9", 33.333, 74.470], ["M9", 33.333, 78.470], ["M9", 33.333, 82.470], ["M9", 33.333, 166.470], ["M9", 33.333, 170.470], ["M9", 33.333, 174.470], ["M9", 33.333, 178.470], ["M9", 33.333, 182.470], ["M9", 83.333, 28.470], ["M9", 83.333, 32.470], ["M9", 83.333, 116.470], ["M9", 83.333, 120.470], ["M9", 83.333, 124.470], ["M9", 83.333, 128.470], ["M9", 83.333, 132.470], ["M9", 83.333, 216.470], ["M9", 83.333, 220.470], ["M9", 83.333, 224.470], ["M9", 133.333, 66.470], ["M9", 133.333, 70.470], ["M9", 133.333, 74.470], ["M9", 133.333, 78.470], ["M9", 133.333, 82.470], ["M9", 133.333, 166.470], ["M9", 133.333, 170.470], ["M9", 133.333, 174.470], ["M9", 133.333, 178.470], ["M9", 133.333, 182.470], ["M9", 183.333, 28.470], ["M9", 183.333, 32.470], ["M9", 183.333, 116.470], ["M9", 183.333, 120.470], ["M9", 183.333, 124.470], ["M9", 183.333, 128.470], ["M9", 183.333, 132.470], ["M9", 183.333, 216.470], ["M9", 183.333, 220.470], ["M9", 183.333, 224.470], ["M9", 233.333, 66.470], ["M9", 233.333, 70.470], ["M9", 233.333, 74.470], ["M9", 233.333, 78.470], ["M9", 233.333, 82.470], ["M9", 233.333, 166.470], ["M9", 233.333, 170.470], ["M9", 233.333, 174.470], ["M9", 233.333, 178.470], ["M9", 233.333, 182.470], ["M9", 283.333, 28.470], ["M9", 283.333, 32.470], ["M9", 283.333, 116.470], ["M9", 283.333, 120.470], ["M9", 283.333, 124.470], ["M9", 283.333, 128.470], ["M9", 283.333, 132.470], ["M9", 283.333, 216.470], ["M9", 283.333, 220.470], ["M9", 283.333, 224.470], ["M9", 333.333, 66.470], ["M9", 333.333, 70.470], ["M9", 333.333, 74.470], ["M9", 333.333, 78.470], ["M9", 333.333, 82.470], ["M9", 333.333, 166.470], ["M9", 333.333, 170.470], ["M9", 333.333, 174.470], ["M9", 333.333, 178.470], ["M9", 333.333, 182.470]]
sources.VSS = [["M9", 27.083, 20.470], ["M9", 27.083, 24.470], ["M9", 27.083, 28.470], ["M9", 27.083, 32.470], ["M9", 27.083, 116.470], ["M9", 27.083, 120.470], ["M9", 27.083, 124.470], ["M9", 27.083, 128.470], ["M9", 27.083, 132.470], ["M9", 27.083, 216.470], ["M9", 27.083, 220.470], ["M9", 27.083, 224.470], ["M9", 27.083, 228.470], ["M9", 27.083, 232.470], ["M9", 77.083, 66.470], ["M9", 77.083, 70.470], ["M9", 77.083, 74.470], ["M9", 77.083, 78.470], ["M9", 77.083, 82.470], ["M9", 77.083, 166.470], ["M9", 77.083, 170.470], ["M9", 77.083, 174.470], ["M9", 77.083, 178.470], ["M9", 77.083, 182.470], ["M9", 127.083, 20.470], ["M9", 127.083, 24.470], ["M9", 127.083, 28.470], ["M9", 127.083, 32.470], ["M9", 127.083, 116.470], ["M9", 127.083, 120.470], ["M9", 127.083, 124.470], ["M9", 127.083, 128.470], ["M9", 127.083, 132.470], ["M9", 127.083, 216.470], ["M9", 127.083, 220.470], ["M9", 127.083, 224.470], ["M9", 127.083, 228.470], ["M9", 127.083, 232.470], ["M9", 177.083, 66.470], ["M9", 177.083, 70.470], ["M9", 177.083, 74.470], ["M9", 177.083, 78.470], ["M9", 177.083, 82.470], ["M9", 177.083, 166.470], ["M9", 177.083, 170.470], ["M9", 177.083, 174.470], ["M9", 177.083, 178.470], ["M9", 177.083, 182.470], ["M9", 227.083, 20.470], ["M9", 227.083, 24.470], ["M9", 227.083, 28.470], ["M9", 227.083, 32.470], ["M9", 227.083, 116.470], ["M9", 227.083, 120.470], ["M9", 227.083, 124.470], ["M9", 227.083, 128.470], ["M9", 227.083, 132.470], ["M9", 227.083, 216.470], ["M9", 227.083, 220.470], ["M9", 227.083, 224.470], ["M9", 227.083, 228.470], ["M9", 227.083, 232.470], ["M9", 277.083, 66.470], ["M9", 277.083, 70.470], ["M9", 277.083, 74.470], ["M9", 277.083, 78.470], ["M9", 277.083, 82.470], ["M9", 277.083, 166.470], ["M9", 277.083, 170.470], ["M9", 277.083, 174.470], ["M9", 277.083, 178.470], ["M9", 277.083, 182.470], ["M9", 327.083, 20.470], ["M9", 327.083, 24.470], ["M9", 327.083, 28.470], ["M9", 327.083, 32.470], ["M9", 327.083, 116.470], ["M9", 327.083, 120.470], ["M9", 327.083, 124.470], ["M9", 327.083, 128.470], ["M9", 327.083, 132.470], ["M9", 327.083, 216.470], ["M9", 327.083, 220.470], ["M9", 327.083, 224.470], ["M9", 327.083, 228.470], ["M9", 327.083, 232.470]]
