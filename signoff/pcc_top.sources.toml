# generated from the top floorplan by flow/pcc_top/bumps.tcl (make floorplan-top checks that it is current)
[power]
sources.VDD = [["M9", 32.571, 76.032], ["M9", 32.571, 69.782], ["M9", 26.321, 76.032], ["M9", 26.321, 69.782], ["M9", 32.571, 176.032], ["M9", 32.571, 169.782], ["M9", 26.321, 176.032], ["M9", 26.321, 169.782], ["M9", 82.571, 26.032], ["M9", 82.571, 19.782], ["M9", 76.321, 26.032], ["M9", 76.321, 19.782], ["M9", 82.571, 126.032], ["M9", 82.571, 119.782], ["M9", 76.321, 126.032], ["M9", 76.321, 119.782], ["M9", 82.571, 226.032], ["M9", 82.571, 219.782], ["M9", 76.321, 226.032], ["M9", 76.321, 219.782], ["M9", 132.571, 76.032], ["M9", 132.571, 69.782], ["M9", 126.321, 76.032], ["M9", 126.321, 69.782], ["M9", 132.571, 176.032], ["M9", 132.571, 169.782], ["M9", 126.321, 176.032], ["M9", 126.321, 169.782], ["M9", 182.571, 26.032], ["M9", 182.571, 19.782], ["M9", 176.321, 26.032], ["M9", 176.321, 19.782], ["M9", 182.571, 126.032], ["M9", 182.571, 119.782], ["M9", 176.321, 126.032], ["M9", 176.321, 119.782], ["M9", 182.571, 226.032], ["M9", 182.571, 219.782], ["M9", 176.321, 226.032], ["M9", 176.321, 219.782], ["M9", 232.571, 76.032], ["M9", 232.571, 69.782], ["M9", 226.321, 76.032], ["M9", 226.321, 69.782], ["M9", 232.571, 176.032], ["M9", 232.571, 169.782], ["M9", 226.321, 176.032], ["M9", 226.321, 169.782], ["M9", 282.571, 26.032], ["M9", 282.571, 19.782], ["M9", 276.321, 26.032], ["M9", 276.321, 19.782], ["M9", 282.571, 126.032], ["M9", 282.571, 119.782], ["M9", 276.321, 126.032], ["M9", 276.321, 119.782], ["M9", 282.571, 226.032], ["M9", 282.571, 219.782], ["M9", 276.321, 226.032], ["M9", 276.321, 219.782], ["M9", 332.571, 76.032], ["M9", 332.571, 69.782], ["M9", 326.321, 76.032], ["M9", 326.321, 69.782], ["M9", 332.571, 176.032], ["M9", 332.571, 169.782], ["M9", 326.321, 176.032], ["M9", 326.321, 169.782]]
sources.VSS = [["M9", 35.696, 29.157], ["M9", 35.696, 22.907], ["M9", 29.446, 29.157], ["M9", 29.446, 22.907], ["M9", 35.696, 129.157], ["M9", 35.696, 122.907], ["M9", 29.446, 129.157], ["M9", 29.446, 122.907], ["M9", 35.696, 229.157], ["M9", 35.696, 222.907], ["M9", 29.446, 229.157], ["M9", 29.446, 222.907], ["M9", 85.696, 79.157], ["M9", 85.696, 72.907], ["M9", 79.446, 79.157], ["M9", 79.446, 72.907], ["M9", 85.696, 179.157], ["M9", 85.696, 172.907], ["M9", 79.446, 179.157], ["M9", 79.446, 172.907], ["M9", 135.696, 29.157], ["M9", 135.696, 22.907], ["M9", 129.446, 29.157], ["M9", 129.446, 22.907], ["M9", 135.696, 129.157], ["M9", 135.696, 122.907], ["M9", 129.446, 129.157], ["M9", 129.446, 122.907], ["M9", 135.696, 229.157], ["M9", 135.696, 222.907], ["M9", 129.446, 229.157], ["M9", 129.446, 222.907], ["M9", 185.696, 79.157], ["M9", 185.696, 72.907], ["M9", 179.446, 79.157], ["M9", 179.446, 72.907], ["M9", 185.696, 179.157], ["M9", 185.696, 172.907], ["M9", 179.446, 179.157], ["M9", 179.446, 172.907], ["M9", 235.696, 29.157], ["M9", 235.696, 22.907], ["M9", 229.446, 29.157], ["M9", 229.446, 22.907], ["M9", 235.696, 129.157], ["M9", 235.696, 122.907], ["M9", 229.446, 129.157], ["M9", 229.446, 122.907], ["M9", 235.696, 229.157], ["M9", 235.696, 222.907], ["M9", 229.446, 229.157], ["M9", 229.446, 222.907], ["M9", 285.696, 79.157], ["M9", 285.696, 72.907], ["M9", 279.446, 79.157], ["M9", 279.446, 72.907], ["M9", 285.696, 179.157], ["M9", 285.696, 172.907], ["M9", 279.446, 179.157], ["M9", 279.446, 172.907], ["M9", 335.696, 29.157], ["M9", 335.696, 22.907], ["M9", 329.446, 29.157], ["M9", 329.446, 22.907], ["M9", 335.696, 129.157], ["M9", 335.696, 122.907], ["M9", 329.446, 129.157], ["M9", 329.446, 122.907], ["M9", 335.696, 229.157], ["M9", 335.696, 222.907], ["M9", 329.446, 229.157], ["M9", 329.446, 222.907]]
