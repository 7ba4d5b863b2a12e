# Bump feed points of mpe_top, written by scripts/make_top_bumps.py

[power]
sources.VDD = [
    ["M9", 20.800, 12.000],
    ["M9", 20.800, 16.000],
    ["M9", 20.800, 20.000],
    ["M9", 25.000, 12.000],
    ["M9", 25.000, 16.000],
    ["M9", 25.000, 20.000],
    ["M9", 29.200, 12.000],
    ["M9", 29.200, 16.000],
    ["M9", 29.200, 20.000],
    ["M9", 70.800, 12.000],
    ["M9", 70.800, 16.000],
    ["M9", 70.800, 20.000],
    ["M9", 75.000, 12.000],
    ["M9", 75.000, 16.000],
    ["M9", 75.000, 20.000],
    ["M9", 79.200, 12.000],
    ["M9", 79.200, 16.000],
    ["M9", 79.200, 20.000],
    ["M9", 120.800, 12.000],
    ["M9", 120.800, 16.000],
    ["M9", 120.800, 20.000],
    ["M9", 125.000, 12.000],
    ["M9", 125.000, 16.000],
    ["M9", 125.000, 20.000],
    ["M9", 129.200, 12.000],
    ["M9", 129.200, 16.000],
    ["M9", 129.200, 20.000],
    ["M9", 170.800, 12.000],
    ["M9", 170.800, 16.000],
    ["M9", 170.800, 20.000],
    ["M9", 175.000, 12.000],
    ["M9", 175.000, 16.000],
    ["M9", 175.000, 20.000],
    ["M9", 179.200, 12.000],
    ["M9", 179.200, 16.000],
    ["M9", 179.200, 20.000],
    ["M9", 220.800, 12.000],
    ["M9", 220.800, 16.000],
    ["M9", 220.800, 20.000],
    ["M9", 225.000, 12.000],
    ["M9", 225.000, 16.000],
    ["M9", 225.000, 20.000],
    ["M9", 229.200, 12.000],
    ["M9", 229.200, 16.000],
    ["M9", 229.200, 20.000],
    ["M9", 270.800, 12.000],
    ["M9", 270.800, 16.000],
    ["M9", 270.800, 20.000],
    ["M9", 275.000, 12.000],
    ["M9", 275.000, 16.000],
    ["M9", 275.000, 20.000],
    ["M9", 279.200, 12.000],
    ["M9", 279.200, 16.000],
    ["M9", 279.200, 20.000],
    ["M9", 320.800, 12.000],
    ["M9", 320.800, 16.000],
    ["M9", 320.800, 20.000],
    ["M9", 325.000, 12.000],
    ["M9", 325.000, 16.000],
    ["M9", 325.000, 20.000],
    ["M9", 329.200, 12.000],
    ["M9", 329.200, 16.000],
    ["M9", 329.200, 20.000],
    ["M9", 370.800, 12.000],
    ["M9", 370.800, 16.000],
    ["M9", 370.800, 20.000],
    ["M9", 375.000, 12.000],
    ["M9", 375.000, 16.000],
    ["M9", 375.000, 20.000],
    ["M9", 379.200, 12.000],
    ["M9", 379.200, 16.000],
    ["M9", 379.200, 20.000],
    ["M9", 420.800, 12.000],
    ["M9", 420.800, 16.000],
    ["M9", 420.800, 20.000],
    ["M9", 425.000, 12.000],
    ["M9", 425.000, 16.000],
    ["M9", 425.000, 20.000],
    ["M9", 429.200, 12.000],
    ["M9", 429.200, 16.000],
    ["M9", 429.200, 20.000],
    ["M9", 470.800, 12.000],
    ["M9", 470.800, 16.000],
    ["M9", 470.800, 20.000],
    ["M9", 475.000, 12.000],
    ["M9", 475.000, 16.000],
    ["M9", 475.000, 20.000],
    ["M9", 479.200, 12.000],
    ["M9", 479.200, 16.000],
    ["M9", 479.200, 20.000],
    ["M9", 20.800, 62.000],
    ["M9", 20.800, 66.000],
    ["M9", 20.800, 70.000],
    ["M9", 25.000, 62.000],
    ["M9", 25.000, 66.000],
    ["M9", 25.000, 70.000],
    ["M9", 29.200, 62.000],
    ["M9", 29.200, 66.000],
    ["M9", 29.200, 70.000],
    ["M9", 70.800, 62.000],
    ["M9", 70.800, 66.000],
    ["M9", 70.800, 70.000],
    ["M9", 75.000, 62.000],
    ["M9", 75.000, 66.000],
    ["M9", 75.000, 70.000],
    ["M9", 79.200, 62.000],
    ["M9", 79.200, 66.000],
    ["M9", 79.200, 70.000],
    ["M9", 120.800, 62.000],
    ["M9", 120.800, 66.000],
    ["M9", 120.800, 70.000],
    ["M9", 125.000, 62.000],
    ["M9", 125.000, 66.000],
    ["M9", 125.000, 70.000],
    ["M9", 129.200, 62.000],
    ["M9", 129.200, 66.000],
    ["M9", 129.200, 70.000],
    ["M9", 170.800, 62.000],
    ["M9", 170.800, 66.000],
    ["M9", 170.800, 70.000],
    ["M9", 175.000, 62.000],
    ["M9", 175.000, 66.000],
    ["M9", 175.000, 70.000],
    ["M9", 179.200, 62.000],
    ["M9", 179.200, 66.000],
    ["M9", 179.200, 70.000],
    ["M9", 220.800, 62.000],
    ["M9", 220.800, 66.000],
    ["M9", 220.800, 70.000],
    ["M9", 225.000, 62.000],
    ["M9", 225.000, 66.000],
    ["M9", 225.000, 70.000],
    ["M9", 229.200, 62.000],
    ["M9", 229.200, 66.000],
    ["M9", 229.200, 70.000],
    ["M9", 270.800, 62.000],
    ["M9", 270.800, 66.000],
    ["M9", 270.800, 70.000],
    ["M9", 275.000, 62.000],
    ["M9", 275.000, 66.000],
    ["M9", 275.000, 70.000],
    ["M9", 279.200, 62.000],
    ["M9", 279.200, 66.000],
    ["M9", 279.200, 70.000],
    ["M9", 320.800, 62.000],
    ["M9", 320.800, 66.000],
    ["M9", 320.800, 70.000],
    ["M9", 325.000, 62.000],
    ["M9", 325.000, 66.000],
    ["M9", 325.000, 70.000],
    ["M9", 329.200, 62.000],
    ["M9", 329.200, 66.000],
    ["M9", 329.200, 70.000],
    ["M9", 370.800, 62.000],
    ["M9", 370.800, 66.000],
    ["M9", 370.800, 70.000],
    ["M9", 375.000, 62.000],
    ["M9", 375.000, 66.000],
    ["M9", 375.000, 70.000],
    ["M9", 379.200, 62.000],
    ["M9", 379.200, 66.000],
    ["M9", 379.200, 70.000],
    ["M9", 420.800, 62.000],
    ["M9", 420.800, 66.000],
    ["M9", 420.800, 70.000],
    ["M9", 425.000, 62.000],
    ["M9", 425.000, 66.000],
    ["M9", 425.000, 70.000],
    ["M9", 429.200, 62.000],
    ["M9", 429.200, 66.000],
    ["M9", 429.200, 70.000],
    ["M9", 470.800, 62.000],
    ["M9", 470.800, 66.000],
    ["M9", 470.800, 70.000],
    ["M9", 475.000, 62.000],
    ["M9", 475.000, 66.000],
    ["M9", 475.000, 70.000],
    ["M9", 479.200, 62.000],
    ["M9", 479.200, 66.000],
    ["M9", 479.200, 70.000],
    ["M9", 20.800, 112.000],
    ["M9", 20.800, 116.000],
    ["M9", 20.800, 120.000],
    ["M9", 25.000, 112.000],
    ["M9", 25.000, 116.000],
    ["M9", 25.000, 120.000],
    ["M9", 29.200, 112.000],
    ["M9", 29.200, 116.000],
    ["M9", 29.200, 120.000],
    ["M9", 70.800, 112.000],
    ["M9", 70.800, 116.000],
    ["M9", 70.800, 120.000],
    ["M9", 75.000, 112.000],
    ["M9", 75.000, 116.000],
    ["M9", 75.000, 120.000],
    ["M9", 79.200, 112.000],
    ["M9", 79.200, 116.000],
    ["M9", 79.200, 120.000],
    ["M9", 120.800, 112.000],
    ["M9", 120.800, 116.000],
    ["M9", 120.800, 120.000],
    ["M9", 125.000, 112.000],
    ["M9", 125.000, 116.000],
    ["M9", 125.000, 120.000],
    ["M9", 129.200, 112.000],
    ["M9", 129.200, 116.000],
    ["M9", 129.200, 120.000],
    ["M9", 170.800, 112.000],
    ["M9", 170.800, 116.000],
    ["M9", 170.800, 120.000],
    ["M9", 175.000, 112.000],
    ["M9", 175.000, 116.000],
    ["M9", 175.000, 120.000],
    ["M9", 179.200, 112.000],
    ["M9", 179.200, 116.000],
    ["M9", 179.200, 120.000],
    ["M9", 220.800, 112.000],
    ["M9", 220.800, 116.000],
    ["M9", 220.800, 120.000],
    ["M9", 225.000, 112.000],
    ["M9", 225.000, 116.000],
    ["M9", 225.000, 120.000],
    ["M9", 229.200, 112.000],
    ["M9", 229.200, 116.000],
    ["M9", 229.200, 120.000],
    ["M9", 270.800, 112.000],
    ["M9", 270.800, 116.000],
    ["M9", 270.800, 120.000],
    ["M9", 275.000, 112.000],
    ["M9", 275.000, 116.000],
    ["M9", 275.000, 120.000],
    ["M9", 279.200, 112.000],
    ["M9", 279.200, 116.000],
    ["M9", 279.200, 120.000],
    ["M9", 320.800, 112.000],
    ["M9", 320.800, 116.000],
    ["M9", 320.800, 120.000],
    ["M9", 325.000, 112.000],
    ["M9", 325.000, 116.000],
    ["M9", 325.000, 120.000],
    ["M9", 329.200, 112.000],
    ["M9", 329.200, 116.000],
    ["M9", 329.200, 120.000],
    ["M9", 370.800, 112.000],
    ["M9", 370.800, 116.000],
    ["M9", 370.800, 120.000],
    ["M9", 375.000, 112.000],
    ["M9", 375.000, 116.000],
    ["M9", 375.000, 120.000],
    ["M9", 379.200, 112.000],
    ["M9", 379.200, 116.000],
    ["M9", 379.200, 120.000],
    ["M9", 420.800, 112.000],
    ["M9", 420.800, 116.000],
    ["M9", 420.800, 120.000],
    ["M9", 425.000, 112.000],
    ["M9", 425.000, 116.000],
    ["M9", 425.000, 120.000],
    ["M9", 429.200, 112.000],
    ["M9", 429.200, 116.000],
    ["M9", 429.200, 120.000],
    ["M9", 470.800, 112.000],
    ["M9", 470.800, 116.000],
    ["M9", 470.800, 120.000],
    ["M9", 475.000, 112.000],
    ["M9", 475.000, 116.000],
    ["M9", 475.000, 120.000],
    ["M9", 479.200, 112.000],
    ["M9", 479.200, 116.000],
    ["M9", 479.200, 120.000],
    ["M9", 20.800, 162.000],
    ["M9", 20.800, 166.000],
    ["M9", 20.800, 170.000],
    ["M9", 25.000, 162.000],
    ["M9", 25.000, 166.000],
    ["M9", 25.000, 170.000],
    ["M9", 29.200, 162.000],
    ["M9", 29.200, 166.000],
    ["M9", 29.200, 170.000],
    ["M9", 70.800, 162.000],
    ["M9", 70.800, 166.000],
    ["M9", 70.800, 170.000],
    ["M9", 75.000, 162.000],
    ["M9", 75.000, 166.000],
    ["M9", 75.000, 170.000],
    ["M9", 79.200, 162.000],
    ["M9", 79.200, 166.000],
    ["M9", 79.200, 170.000],
    ["M9", 120.800, 162.000],
    ["M9", 120.800, 166.000],
    ["M9", 120.800, 170.000],
    ["M9", 125.000, 162.000],
    ["M9", 125.000, 166.000],
    ["M9", 125.000, 170.000],
    ["M9", 129.200, 162.000],
    ["M9", 129.200, 166.000],
    ["M9", 129.200, 170.000],
    ["M9", 170.800, 162.000],
    ["M9", 170.800, 166.000],
    ["M9", 170.800, 170.000],
    ["M9", 175.000, 162.000],
    ["M9", 175.000, 166.000],
    ["M9", 175.000, 170.000],
    ["M9", 179.200, 162.000],
    ["M9", 179.200, 166.000],
    ["M9", 179.200, 170.000],
    ["M9", 220.800, 162.000],
    ["M9", 220.800, 166.000],
    ["M9", 220.800, 170.000],
    ["M9", 225.000, 162.000],
    ["M9", 225.000, 166.000],
    ["M9", 225.000, 170.000],
    ["M9", 229.200, 162.000],
    ["M9", 229.200, 166.000],
    ["M9", 229.200, 170.000],
    ["M9", 270.800, 162.000],
    ["M9", 270.800, 166.000],
    ["M9", 270.800, 170.000],
    ["M9", 275.000, 162.000],
    ["M9", 275.000, 166.000],
    ["M9", 275.000, 170.000],
    ["M9", 279.200, 162.000],
    ["M9", 279.200, 166.000],
    ["M9", 279.200, 170.000],
    ["M9", 320.800, 162.000],
    ["M9", 320.800, 166.000],
    ["M9", 320.800, 170.000],
    ["M9", 325.000, 162.000],
    ["M9", 325.000, 166.000],
    ["M9", 325.000, 170.000],
    ["M9", 329.200, 162.000],
    ["M9", 329.200, 166.000],
    ["M9", 329.200, 170.000],
    ["M9", 370.800, 162.000],
    ["M9", 370.800, 166.000],
    ["M9", 370.800, 170.000],
    ["M9", 375.000, 162.000],
    ["M9", 375.000, 166.000],
    ["M9", 375.000, 170.000],
    ["M9", 379.200, 162.000],
    ["M9", 379.200, 166.000],
    ["M9", 379.200, 170.000],
    ["M9", 420.800, 162.000],
    ["M9", 420.800, 166.000],
    ["M9", 420.800, 170.000],
    ["M9", 425.000, 162.000],
    ["M9", 425.000, 166.000],
    ["M9", 425.000, 170.000],
    ["M9", 429.200, 162.000],
    ["M9", 429.200, 166.000],
    ["M9", 429.200, 170.000],
    ["M9", 470.800, 162.000],
    ["M9", 470.800, 166.000],
    ["M9", 470.800, 170.000],
    ["M9", 475.000, 162.000],
    ["M9", 475.000, 166.000],
    ["M9", 475.000, 170.000],
    ["M9", 479.200, 162.000],
    ["M9", 479.200, 166.000],
    ["M9", 479.200, 170.000],
    ["M9", 20.800, 212.000],
    ["M9", 20.800, 216.000],
    ["M9", 20.800, 220.000],
    ["M9", 25.000, 212.000],
    ["M9", 25.000, 216.000],
    ["M9", 25.000, 220.000],
    ["M9", 29.200, 212.000],
    ["M9", 29.200, 216.000],
    ["M9", 29.200, 220.000],
    ["M9", 70.800, 212.000],
    ["M9", 70.800, 216.000],
    ["M9", 70.800, 220.000],
    ["M9", 75.000, 212.000],
    ["M9", 75.000, 216.000],
    ["M9", 75.000, 220.000],
    ["M9", 79.200, 212.000],
    ["M9", 79.200, 216.000],
    ["M9", 79.200, 220.000],
    ["M9", 120.800, 212.000],
    ["M9", 120.800, 216.000],
    ["M9", 120.800, 220.000],
    ["M9", 125.000, 212.000],
    ["M9", 125.000, 216.000],
    ["M9", 125.000, 220.000],
    ["M9", 129.200, 212.000],
    ["M9", 129.200, 216.000],
    ["M9", 129.200, 220.000],
    ["M9", 170.800, 212.000],
    ["M9", 170.800, 216.000],
    ["M9", 170.800, 220.000],
    ["M9", 175.000, 212.000],
    ["M9", 175.000, 216.000],
    ["M9", 175.000, 220.000],
    ["M9", 179.200, 212.000],
    ["M9", 179.200, 216.000],
    ["M9", 179.200, 220.000],
    ["M9", 220.800, 212.000],
    ["M9", 220.800, 216.000],
    ["M9", 220.800, 220.000],
    ["M9", 225.000, 212.000],
    ["M9", 225.000, 216.000],
    ["M9", 225.000, 220.000],
    ["M9", 229.200, 212.000],
    ["M9", 229.200, 216.000],
    ["M9", 229.200, 220.000],
    ["M9", 270.800, 212.000],
    ["M9", 270.800, 216.000],
    ["M9", 270.800, 220.000],
    ["M9", 275.000, 212.000],
    ["M9", 275.000, 216.000],
    ["M9", 275.000, 220.000],
    ["M9", 279.200, 212.000],
    ["M9", 279.200, 216.000],
    ["M9", 279.200, 220.000],
    ["M9", 320.800, 212.000],
    ["M9", 320.800, 216.000],
    ["M9", 320.800, 220.000],
    ["M9", 325.000, 212.000],
    ["M9", 325.000, 216.000],
    ["M9", 325.000, 220.000],
    ["M9", 329.200, 212.000],
    ["M9", 329.200, 216.000],
    ["M9", 329.200, 220.000],
    ["M9", 370.800, 212.000],
    ["M9", 370.800, 216.000],
    ["M9", 370.800, 220.000],
    ["M9", 375.000, 212.000],
    ["M9", 375.000, 216.000],
    ["M9", 375.000, 220.000],
    ["M9", 379.200, 212.000],
    ["M9", 379.200, 216.000],
    ["M9", 379.200, 220.000],
    ["M9", 420.800, 212.000],
    ["M9", 420.800, 216.000],
    ["M9", 420.800, 220.000],
    ["M9", 425.000, 212.000],
    ["M9", 425.000, 216.000],
    ["M9", 425.000, 220.000],
    ["M9", 429.200, 212.000],
    ["M9", 429.200, 216.000],
    ["M9", 429.200, 220.000],
    ["M9", 470.800, 212.000],
    ["M9", 470.800, 216.000],
    ["M9", 470.800, 220.000],
    ["M9", 475.000, 212.000],
    ["M9", 475.000, 216.000],
    ["M9", 475.000, 220.000],
    ["M9", 479.200, 212.000],
    ["M9", 479.200, 216.000],
    ["M9", 479.200, 220.000],
]
sources.VSS = [
    ["M9", 45.800, 37.000],
    ["M9", 45.800, 41.000],
    ["M9", 45.800, 45.000],
    ["M9", 50.000, 37.000],
    ["M9", 50.000, 41.000],
    ["M9", 50.000, 45.000],
    ["M9", 54.200, 37.000],
    ["M9", 54.200, 41.000],
    ["M9", 54.200, 45.000],
    ["M9", 95.800, 37.000],
    ["M9", 95.800, 41.000],
    ["M9", 95.800, 45.000],
    ["M9", 100.000, 37.000],
    ["M9", 100.000, 41.000],
    ["M9", 100.000, 45.000],
    ["M9", 104.200, 37.000],
    ["M9", 104.200, 41.000],
    ["M9", 104.200, 45.000],
    ["M9", 145.800, 37.000],
    ["M9", 145.800, 41.000],
    ["M9", 145.800, 45.000],
    ["M9", 150.000, 37.000],
    ["M9", 150.000, 41.000],
    ["M9", 150.000, 45.000],
    ["M9", 154.200, 37.000],
    ["M9", 154.200, 41.000],
    ["M9", 154.200, 45.000],
    ["M9", 195.800, 37.000],
    ["M9", 195.800, 41.000],
    ["M9", 195.800, 45.000],
    ["M9", 200.000, 37.000],
    ["M9", 200.000, 41.000],
    ["M9", 200.000, 45.000],
    ["M9", 204.200, 37.000],
    ["M9", 204.200, 41.000],
    ["M9", 204.200, 45.000],
    ["M9", 245.800, 37.000],
    ["M9", 245.800, 41.000],
    ["M9", 245.800, 45.000],
    ["M9", 250.000, 37.000],
    ["M9", 250.000, 41.000],
    ["M9", 250.000, 45.000],
    ["M9", 254.200, 37.000],
    ["M9", 254.200, 41.000],
    ["M9", 254.200, 45.000],
    ["M9", 295.800, 37.000],
    ["M9", 295.800, 41.000],
    ["M9", 295.800, 45.000],
    ["M9", 300.000, 37.000],
    ["M9", 300.000, 41.000],
    ["M9", 300.000, 45.000],
    ["M9", 304.200, 37.000],
    ["M9", 304.200, 41.000],
    ["M9", 304.200, 45.000],
    ["M9", 345.800, 37.000],
    ["M9", 345.800, 41.000],
    ["M9", 345.800, 45.000],
    ["M9", 350.000, 37.000],
    ["M9", 350.000, 41.000],
    ["M9", 350.000, 45.000],
    ["M9", 354.200, 37.000],
    ["M9", 354.200, 41.000],
    ["M9", 354.200, 45.000],
    ["M9", 395.800, 37.000],
    ["M9", 395.800, 41.000],
    ["M9", 395.800, 45.000],
    ["M9", 400.000, 37.000],
    ["M9", 400.000, 41.000],
    ["M9", 400.000, 45.000],
    ["M9", 404.200, 37.000],
    ["M9", 404.200, 41.000],
    ["M9", 404.200, 45.000],
    ["M9", 445.800, 37.000],
    ["M9", 445.800, 41.000],
    ["M9", 445.800, 45.000],
    ["M9", 450.000, 37.000],
    ["M9", 450.000, 41.000],
    ["M9", 450.000, 45.000],
    ["M9", 454.200, 37.000],
    ["M9", 454.200, 41.000],
    ["M9", 454.200, 45.000],
    ["M9", 45.800, 87.000],
    ["M9", 45.800, 91.000],
    ["M9", 45.800, 95.000],
    ["M9", 50.000, 87.000],
    ["M9", 50.000, 91.000],
    ["M9", 50.000, 95.000],
    ["M9", 54.200, 87.000],
    ["M9", 54.200, 91.000],
    ["M9", 54.200, 95.000],
    ["M9", 95.800, 87.000],
    ["M9", 95.800, 91.000],
    ["M9", 95.800, 95.000],
    ["M9", 100.000, 87.000],
    ["M9", 100.000, 91.000],
    ["M9", 100.000, 95.000],
    ["M9", 104.200, 87.000],
    ["M9", 104.200, 91.000],
    ["M9", 104.200, 95.000],
    ["M9", 145.800, 87.000],
    ["M9", 145.800, 91.000],
    ["M9", 145.800, 95.000],
    ["M9", 150.000, 87.000],
    ["M9", 150.000, 91.000],
    ["M9", 150.000, 95.000],
    ["M9", 154.200, 87.000],
    ["M9", 154.200, 91.000],
    ["M9", 154.200, 95.000],
    ["M9", 195.800, 87.000],
    ["M9", 195.800, 91.000],
    ["M9", 195.800, 95.000],
    ["M9", 200.000, 87.000],
    ["M9", 200.000, 91.000],
    ["M9", 200.000, 95.000],
    ["M9", 204.200, 87.000],
    ["M9", 204.200, 91.000],
    ["M9", 204.200, 95.000],
    ["M9", 245.800, 87.000],
    ["M9", 245.800, 91.000],
    ["M9", 245.800, 95.000],
    ["M9", 250.000, 87.000],
    ["M9", 250.000, 91.000],
    ["M9", 250.000, 95.000],
    ["M9", 254.200, 87.000],
    ["M9", 254.200, 91.000],
    ["M9", 254.200, 95.000],
    ["M9", 295.800, 87.000],
    ["M9", 295.800, 91.000],
    ["M9", 295.800, 95.000],
    ["M9", 300.000, 87.000],
    ["M9", 300.000, 91.000],
    ["M9", 300.000, 95.000],
    ["M9", 304.200, 87.000],
    ["M9", 304.200, 91.000],
    ["M9", 304.200, 95.000],
    ["M9", 345.800, 87.000],
    ["M9", 345.800, 91.000],
    ["M9", 345.800, 95.000],
    ["M9", 350.000, 87.000],
    ["M9", 350.000, 91.000],
    ["M9", 350.000, 95.000],
    ["M9", 354.200, 87.000],
    ["M9", 354.200, 91.000],
    ["M9", 354.200, 95.000],
    ["M9", 395.800, 87.000],
    ["M9", 395.800, 91.000],
    ["M9", 395.800, 95.000],
    ["M9", 400.000, 87.000],
    ["M9", 400.000, 91.000],
    ["M9", 400.000, 95.000],
    ["M9", 404.200, 87.000],
    ["M9", 404.200, 91.000],
    ["M9", 404.200, 95.000],
    ["M9", 445.800, 87.000],
    ["M9", 445.800, 91.000],
    ["M9", 445.800, 95.000],
    ["M9", 450.000, 87.000],
    ["M9", 450.000, 91.000],
    ["M9", 450.000, 95.000],
    ["M9", 454.200, 87.000],
    ["M9", 454.200, 91.000],
    ["M9", 454.200, 95.000],
    ["M9", 45.800, 137.000],
    ["M9", 45.800, 141.000],
    ["M9", 45.800, 145.000],
    ["M9", 50.000, 137.000],
    ["M9", 50.000, 141.000],
    ["M9", 50.000, 145.000],
    ["M9", 54.200, 137.000],
    ["M9", 54.200, 141.000],
    ["M9", 54.200, 145.000],
    ["M9", 95.800, 137.000],
    ["M9", 95.800, 141.000],
    ["M9", 95.800, 145.000],
    ["M9", 100.000, 137.000],
    ["M9", 100.000, 141.000],
    ["M9", 100.000, 145.000],
    ["M9", 104.200, 137.000],
    ["M9", 104.200, 141.000],
    ["M9", 104.200, 145.000],
    ["M9", 145.800, 137.000],
    ["M9", 145.800, 141.000],
    ["M9", 145.800, 145.000],
    ["M9", 150.000, 137.000],
    ["M9", 150.000, 141.000],
    ["M9", 150.000, 145.000],
    ["M9", 154.200, 137.000],
    ["M9", 154.200, 141.000],
    ["M9", 154.200, 145.000],
    ["M9", 195.800, 137.000],
    ["M9", 195.800, 141.000],
    ["M9", 195.800, 145.000],
    ["M9", 200.000, 137.000],
    ["M9", 200.000, 141.000],
    ["M9", 200.000, 145.000],
    ["M9", 204.200, 137.000],
    ["M9", 204.200, 141.000],
    ["M9", 204.200, 145.000],
    ["M9", 245.800, 137.000],
    ["M9", 245.800, 141.000],
    ["M9", 245.800, 145.000],
    ["M9", 250.000, 137.000],
    ["M9", 250.000, 141.000],
    ["M9", 250.000, 145.000],
    ["M9", 254.200, 137.000],
    ["M9", 254.200, 141.000],
    ["M9", 254.200, 145.000],
    ["M9", 295.800, 137.000],
    ["M9", 295.800, 141.000],
    ["M9", 295.800, 145.000],
    ["M9", 300.000, 137.000],
    ["M9", 300.000, 141.000],
    ["M9", 300.000, 145.000],
    ["M9", 304.200, 137.000],
    ["M9", 304.200, 141.000],
    ["M9", 304.200, 145.000],
    ["M9", 345.800, 137.000],
    ["M9", 345.800, 141.000],
    ["M9", 345.800, 145.000],
    ["M9", 350.000, 137.000],
    ["M9", 350.000, 141.000],
    ["M9", 350.000, 145.000],
    ["M9", 354.200, 137.000],
    ["M9", 354.200, 141.000],
    ["M9", 354.200, 145.000],
    ["M9", 395.800, 137.000],
    ["M9", 395.800, 141.000],
    ["M9", 395.800, 145.000],
    ["M9", 400.000, 137.000],
    ["M9", 400.000, 141.000],
    ["M9", 400.000, 145.000],
    ["M9", 404.200, 137.000],
    ["M9", 404.200, 141.000],
    ["M9", 404.200, 145.000],
    ["M9", 445.800, 137.000],
    ["M9", 445.800, 141.000],
    ["M9", 445.800, 145.000],
    ["M9", 450.000, 137.000],
    ["M9", 450.000, 141.000],
    ["M9", 450.000, 145.000],
    ["M9", 454.200, 137.000],
    ["M9", 454.200, 141.000],
    ["M9", 454.200, 145.000],
    ["M9", 45.800, 187.000],
    ["M9", 45.800, 191.000],
    ["M9", 45.800, 195.000],
    ["M9", 50.000, 187.000],
    ["M9", 50.000, 191.000],
    ["M9", 50.000, 195.000],
    ["M9", 54.200, 187.000],
    ["M9", 54.200, 191.000],
    ["M9", 54.200, 195.000],
    ["M9", 95.800, 187.000],
    ["M9", 95.800, 191.000],
    ["M9", 95.800, 195.000],
    ["M9", 100.000, 187.000],
    ["M9", 100.000, 191.000],
    ["M9", 100.000, 195.000],
    ["M9", 104.200, 187.000],
    ["M9", 104.200, 191.000],
    ["M9", 104.200, 195.000],
    ["M9", 145.800, 187.000],
    ["M9", 145.800, 191.000],
    ["M9", 145.800, 195.000],
    ["M9", 150.000, 187.000],
    ["M9", 150.000, 191.000],
    ["M9", 150.000, 195.000],
    ["M9", 154.200, 187.000],
    ["M9", 154.200, 191.000],
    ["M9", 154.200, 195.000],
    ["M9", 195.800, 187.000],
    ["M9", 195.800, 191.000],
    ["M9", 195.800, 195.000],
    ["M9", 200.000, 187.000],
    ["M9", 200.000, 191.000],
    ["M9", 200.000, 195.000],
    ["M9", 204.200, 187.000],
    ["M9", 204.200, 191.000],
    ["M9", 204.200, 195.000],
    ["M9", 245.800, 187.000],
    ["M9", 245.800, 191.000],
    ["M9", 245.800, 195.000],
    ["M9", 250.000, 187.000],
    ["M9", 250.000, 191.000],
    ["M9", 250.000, 195.000],
    ["M9", 254.200, 187.000],
    ["M9", 254.200, 191.000],
    ["M9", 254.200, 195.000],
    ["M9", 295.800, 187.000],
    ["M9", 295.800, 191.000],
    ["M9", 295.800, 195.000],
    ["M9", 300.000, 187.000],
    ["M9", 300.000, 191.000],
    ["M9", 300.000, 195.000],
    ["M9", 304.200, 187.000],
    ["M9", 304.200, 191.000],
    ["M9", 304.200, 195.000],
    ["M9", 345.800, 187.000],
    ["M9", 345.800, 191.000],
    ["M9", 345.800, 195.000],
    ["M9", 350.000, 187.000],
    ["M9", 350.000, 191.000],
    ["M9", 350.000, 195.000],
    ["M9", 354.200, 187.000],
    ["M9", 354.200, 191.000],
    ["M9", 354.200, 195.000],
    ["M9", 395.800, 187.000],
    ["M9", 395.800, 191.000],
    ["M9", 395.800, 195.000],
    ["M9", 400.000, 187.000],
    ["M9", 400.000, 191.000],
    ["M9", 400.000, 195.000],
    ["M9", 404.200, 187.000],
    ["M9", 404.200, 191.000],
    ["M9", 404.200, 195.000],
    ["M9", 445.800, 187.000],
    ["M9", 445.800, 191.000],
    ["M9", 445.800, 195.000],
    ["M9", 450.000, 187.000],
    ["M9", 450.000, 191.000],
    ["M9", 450.000, 195.000],
    ["M9", 454.200, 187.000],
    ["M9", 454.200, 191.000],
    ["M9", 454.200, 195.000],
]
