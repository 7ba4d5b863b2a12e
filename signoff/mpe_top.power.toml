# Bump feed points of mpe_top, written by scripts/make_top_bumps.py

[power]
sources.VDD = [
    ["M9", 21.000, 12.000],
    ["M9", 21.000, 16.000],
    ["M9", 21.000, 20.000],
    ["M9", 25.000, 12.000],
    ["M9", 25.000, 16.000],
    ["M9", 25.000, 20.000],
    ["M9", 29.000, 12.000],
    ["M9", 29.000, 16.000],
    ["M9", 29.000, 20.000],
    ["M9", 71.000, 12.000],
    ["M9", 71.000, 16.000],
    ["M9", 71.000, 20.000],
    ["M9", 75.000, 12.000],
    ["M9", 75.000, 16.000],
    ["M9", 75.000, 20.000],
    ["M9", 79.000, 12.000],
    ["M9", 79.000, 16.000],
    ["M9", 79.000, 20.000],
    ["M9", 121.000, 12.000],
    ["M9", 121.000, 16.000],
    ["M9", 121.000, 20.000],
    ["M9", 125.000, 12.000],
    ["M9", 125.000, 16.000],
    ["M9", 125.000, 20.000],
    ["M9", 129.000, 12.000],
    ["M9", 129.000, 16.000],
    ["M9", 129.000, 20.000],
    ["M9", 171.000, 12.000],
    ["M9", 171.000, 16.000],
    ["M9", 171.000, 20.000],
    ["M9", 175.000, 12.000],
    ["M9", 175.000, 16.000],
    ["M9", 175.000, 20.000],
    ["M9", 179.000, 12.000],
    ["M9", 179.000, 16.000],
    ["M9", 179.000, 20.000],
    ["M9", 221.000, 12.000],
    ["M9", 221.000, 16.000],
    ["M9", 221.000, 20.000],
    ["M9", 225.000, 12.000],
    ["M9", 225.000, 16.000],
    ["M9", 225.000, 20.000],
    ["M9", 229.000, 12.000],
    ["M9", 229.000, 16.000],
    ["M9", 229.000, 20.000],
    ["M9", 271.000, 12.000],
    ["M9", 271.000, 16.000],
    ["M9", 271.000, 20.000],
    ["M9", 275.000, 12.000],
    ["M9", 275.000, 16.000],
    ["M9", 275.000, 20.000],
    ["M9", 279.000, 12.000],
    ["M9", 279.000, 16.000],
    ["M9", 279.000, 20.000],
    ["M9", 321.000, 12.000],
    ["M9", 321.000, 16.000],
    ["M9", 321.000, 20.000],
    ["M9", 325.000, 12.000],
    ["M9", 325.000, 16.000],
    ["M9", 325.000, 20.000],
    ["M9", 329.000, 12.000],
    ["M9", 329.000, 16.000],
    ["M9", 329.000, 20.000],
    ["M9", 371.000, 12.000],
    ["M9", 371.000, 16.000],
    ["M9", 371.000, 20.000],
    ["M9", 375.000, 12.000],
    ["M9", 375.000, 16.000],
    ["M9", 375.000, 20.000],
    ["M9", 379.000, 12.000],
    ["M9", 379.000, 16.000],
    ["M9", 379.000, 20.000],
    ["M9", 421.000, 12.000],
    ["M9", 421.000, 16.000],
    ["M9", 421.000, 20.000],
    ["M9", 425.000, 12.000],
    ["M9", 425.000, 16.000],
    ["M9", 425.000, 20.000],
    ["M9", 429.000, 12.000],
    ["M9", 429.000, 16.000],
    ["M9", 429.000, 20.000],
    ["M9", 471.000, 12.000],
    ["M9", 471.000, 16.000],
    ["M9", 471.000, 20.000],
    ["M9", 475.000, 12.000],
    ["M9", 475.000, 16.000],
    ["M9", 475.000, 20.000],
    ["M9", 479.000, 12.000],
    ["M9", 479.000, 16.000],
    ["M9", 479.000, 20.000],
    ["M9", 21.000, 62.000],
    ["M9", 21.000, 66.000],
    ["M9", 21.000, 70.000],
    ["M9", 25.000, 62.000],
    ["M9", 25.000, 66.000],
    ["M9", 25.000, 70.000],
    ["M9", 29.000, 62.000],
    ["M9", 29.000, 66.000],
    ["M9", 29.000, 70.000],
    ["M9", 71.000, 62.000],
    ["M9", 71.000, 66.000],
    ["M9", 71.000, 70.000],
    ["M9", 75.000, 62.000],
    ["M9", 75.000, 66.000],
    ["M9", 75.000, 70.000],
    ["M9", 79.000, 62.000],
    ["M9", 79.000, 66.000],
    ["M9", 79.000, 70.000],
    ["M9", 121.000, 62.000],
    ["M9", 121.000, 66.000],
    ["M9", 121.000, 70.000],
    ["M9", 125.000, 62.000],
    ["M9", 125.000, 66.000],
    ["M9", 125.000, 70.000],
    ["M9", 129.000, 62.000],
    ["M9", 129.000, 66.000],
    ["M9", 129.000, 70.000],
    ["M9", 171.000, 62.000],
    ["M9", 171.000, 66.000],
    ["M9", 171.000, 70.000],
    ["M9", 175.000, 62.000],
    ["M9", 175.000, 66.000],
    ["M9", 175.000, 70.000],
    ["M9", 179.000, 62.000],
    ["M9", 179.000, 66.000],
    ["M9", 179.000, 70.000],
    ["M9", 221.000, 62.000],
    ["M9", 221.000, 66.000],
    ["M9", 221.000, 70.000],
    ["M9", 225.000, 62.000],
    ["M9", 225.000, 66.000],
    ["M9", 225.000, 70.000],
    ["M9", 229.000, 62.000],
    ["M9", 229.000, 66.000],
    ["M9", 229.000, 70.000],
    ["M9", 271.000, 62.000],
    ["M9", 271.000, 66.000],
    ["M9", 271.000, 70.000],
    ["M9", 275.000, 62.000],
    ["M9", 275.000, 66.000],
    ["M9", 275.000, 70.000],
    ["M9", 279.000, 62.000],
    ["M9", 279.000, 66.000],
    ["M9", 279.000, 70.000],
    ["M9", 321.000, 62.000],
    ["M9", 321.000, 66.000],
    ["M9", 321.000, 70.000],
    ["M9", 325.000, 62.000],
    ["M9", 325.000, 66.000],
    ["M9", 325.000, 70.000],
    ["M9", 329.000, 62.000],
    ["M9", 329.000, 66.000],
    ["M9", 329.000, 70.000],
    ["M9", 371.000, 62.000],
    ["M9", 371.000, 66.000],
    ["M9", 371.000, 70.000],
    ["M9", 375.000, 62.000],
    ["M9", 375.000, 66.000],
    ["M9", 375.000, 70.000],
    ["M9", 379.000, 62.000],
    ["M9", 379.000, 66.000],
    ["M9", 379.000, 70.000],
    ["M9", 421.000, 62.000],
    ["M9", 421.000, 66.000],
    ["M9", 421.000, 70.000],
    ["M9", 425.000, 62.000],
    ["M9", 425.000, 66.000],
    ["M9", 425.000, 70.000],
    ["M9", 429.000, 62.000],
    ["M9", 429.000, 66.000],
    ["M9", 429.000, 70.000],
    ["M9", 471.000, 62.000],
    ["M9", 471.000, 66.000],
    ["M9", 471.000, 70.000],
    ["M9", 475.000, 62.000],
    ["M9", 475.000, 66.000],
    ["M9", 475.000, 70.000],
    ["M9", 479.000, 62.000],
    ["M9", 479.000, 66.000],
    ["M9", 479.000, 70.000],
    ["M9", 21.000, 112.000],
    ["M9", 21.000, 116.000],
    ["M9", 21.000, 120.000],
    ["M9", 25.000, 112.000],
    ["M9", 25.000, 116.000],
    ["M9", 25.000, 120.000],
    ["M9", 29.000, 112.000],
    ["M9", 29.000, 116.000],
    ["M9", 29.000, 120.000],
    ["M9", 71.000, 112.000],
    ["M9", 71.000, 116.000],
    ["M9", 71.000, 120.000],
    ["M9", 75.000, 112.000],
    ["M9", 75.000, 116.000],
    ["M9", 75.000, 120.000],
    ["M9", 79.000, 112.000],
    ["M9", 79.000, 116.000],
    ["M9", 79.000, 120.000],
    ["M9", 121.000, 112.000],
    ["M9", 121.000, 116.000],
    ["M9", 121.000, 120.000],
    ["M9", 125.000, 112.000],
    ["M9", 125.000, 116.000],
    ["M9", 125.000, 120.000],
    ["M9", 129.000, 112.000],
    ["M9", 129.000, 116.000],
    ["M9", 129.000, 120.000],
    ["M9", 171.000, 112.000],
    ["M9", 171.000, 116.000],
    ["M9", 171.000, 120.000],
    ["M9", 175.000, 112.000],
    ["M9", 175.000, 116.000],
    ["M9", 175.000, 120.000],
    ["M9", 179.000, 112.000],
    ["M9", 179.000, 116.000],
    ["M9", 179.000, 120.000],
    ["M9", 221.000, 112.000],
    ["M9", 221.000, 116.000],
    ["M9", 221.000, 120.000],
    ["M9", 225.000, 112.000],
    ["M9", 225.000, 116.000],
    ["M9", 225.000, 120.000],
    ["M9", 229.000, 112.000],
    ["M9", 229.000, 116.000],
    ["M9", 229.000, 120.000],
    ["M9", 271.000, 112.000],
    ["M9", 271.000, 116.000],
    ["M9", 271.000, 120.000],
    ["M9", 275.000, 112.000],
    ["M9", 275.000, 116.000],
    ["M9", 275.000, 120.000],
    ["M9", 279.000, 112.000],
    ["M9", 279.000, 116.000],
    ["M9", 279.000, 120.000],
    ["M9", 321.000, 112.000],
    ["M9", 321.000, 116.000],
    ["M9", 321.000, 120.000],
    ["M9", 325.000, 112.000],
    ["M9", 325.000, 116.000],
    ["M9", 325.000, 120.000],
    ["M9", 329.000, 112.000],
    ["M9", 329.000, 116.000],
    ["M9", 329.000, 120.000],
    ["M9", 371.000, 112.000],
    ["M9", 371.000, 116.000],
    ["M9", 371.000, 120.000],
    ["M9", 375.000, 112.000],
    ["M9", 375.000, 116.000],
    ["M9", 375.000, 120.000],
    ["M9", 379.000, 112.000],
    ["M9", 379.000, 116.000],
    ["M9", 379.000, 120.000],
    ["M9", 421.000, 112.000],
    ["M9", 421.000, 116.000],
    ["M9", 421.000, 120.000],
    ["M9", 425.000, 112.000],
    ["M9", 425.000, 116.000],
    ["M9", 425.000, 120.000],
    ["M9", 429.000, 112.000],
    ["M9", 429.000, 116.000],
    ["M9", 429.000, 120.000],
    ["M9", 471.000, 112.000],
    ["M9", 471.000, 116.000],
    ["M9", 471.000, 120.000],
    ["M9", 475.000, 112.000],
    ["M9", 475.000, 116.000],
    ["M9", 475.000, 120.000],
    ["M9", 479.000, 112.000],
    ["M9", 479.000, 116.000],
    ["M9", 479.000, 120.000],
    ["M9", 21.000, 162.000],
    ["M9", 21.000, 166.000],
    ["M9", 21.000, 170.000],
    ["M9", 25.000, 162.000],
    ["M9", 25.000, 166.000],
    ["M9", 25.000, 170.000],
    ["M9", 29.000, 162.000],
    ["M9", 29.000, 166.000],
    ["M9", 29.000, 170.000],
    ["M9", 71.000, 162.000],
    ["M9", 71.000, 166.000],
    ["M9", 71.000, 170.000],
    ["M9", 75.000, 162.000],
    ["M9", 75.000, 166.000],
    ["M9", 75.000, 170.000],
    ["M9", 79.000, 162.000],
    ["M9", 79.000, 166.000],
    ["M9", 79.000, 170.000],
    ["M9", 121.000, 162.000],
    ["M9", 121.000, 166.000],
    ["M9", 121.000, 170.000],
    ["M9", 125.000, 162.000],
    ["M9", 125.000, 166.000],
    ["M9", 125.000, 170.000],
    ["M9", 129.000, 162.000],
    ["M9", 129.000, 166.000],
    ["M9", 129.000, 170.000],
    ["M9", 171.000, 162.000],
    ["M9", 171.000, 166.000],
    ["M9", 171.000, 170.000],
    ["M9", 175.000, 162.000],
    ["M9", 175.000, 166.000],
    ["M9", 175.000, 170.000],
    ["M9", 179.000, 162.000],
    ["M9", 179.000, 166.000],
    ["M9", 179.000, 170.000],
    ["M9", 221.000, 162.000],
    ["M9", 221.000, 166.000],
    ["M9", 221.000, 170.000],
    ["M9", 225.000, 162.000],
    ["M9", 225.000, 166.000],
    ["M9", 225.000, 170.000],
    ["M9", 229.000, 162.000],
    ["M9", 229.000, 166.000],
    ["M9", 229.000, 170.000],
    ["M9", 271.000, 162.000],
    ["M9", 271.000, 166.000],
    ["M9", 271.000, 170.000],
    ["M9", 275.000, 162.000],
    ["M9", 275.000, 166.000],
    ["M9", 275.000, 170.000],
    ["M9", 279.000, 162.000],
    ["M9", 279.000, 166.000],
    ["M9", 279.000, 170.000],
    ["M9", 321.000, 162.000],
    ["M9", 321.000, 166.000],
    ["M9", 321.000, 170.000],
    ["M9", 325.000, 162.000],
    ["M9", 325.000, 166.000],
    ["M9", 325.000, 170.000],
    ["M9", 329.000, 162.000],
    ["M9", 329.000, 166.000],
    ["M9", 329.000, 170.000],
    ["M9", 371.000, 162.000],
    ["M9", 371.000, 166.000],
    ["M9", 371.000, 170.000],
    ["M9", 375.000, 162.000],
    ["M9", 375.000, 166.000],
    ["M9", 375.000, 170.000],
    ["M9", 379.000, 162.000],
    ["M9", 379.000, 166.000],
    ["M9", 379.000, 170.000],
    ["M9", 421.000, 162.000],
    ["M9", 421.000, 166.000],
    ["M9", 421.000, 170.000],
    ["M9", 425.000, 162.000],
    ["M9", 425.000, 166.000],
    ["M9", 425.000, 170.000],
    ["M9", 429.000, 162.000],
    ["M9", 429.000, 166.000],
    ["M9", 429.000, 170.000],
    ["M9", 471.000, 162.000],
    ["M9", 471.000, 166.000],
    ["M9", 471.000, 170.000],
    ["M9", 475.000, 162.000],
    ["M9", 475.000, 166.000],
    ["M9", 475.000, 170.000],
    ["M9", 479.000, 162.000],
    ["M9", 479.000, 166.000],
    ["M9", 479.000, 170.000],
    ["M9", 21.000, 212.000],
    ["M9", 21.000, 216.000],
    ["M9", 21.000, 220.000],
    ["M9", 25.000, 212.000],
    ["M9", 25.000, 216.000],
    ["M9", 25.000, 220.000],
    ["M9", 29.000, 212.000],
    ["M9", 29.000, 216.000],
    ["M9", 29.000, 220.000],
    ["M9", 71.000, 212.000],
    ["M9", 71.000, 216.000],
    ["M9", 71.000, 220.000],
    ["M9", 75.000, 212.000],
    ["M9", 75.000, 216.000],
    ["M9", 75.000, 220.000],
    ["M9", 79.000, 212.000],
    ["M9", 79.000, 216.000],
    ["M9", 79.000, 220.000],
    ["M9", 121.000, 212.000],
    ["M9", 121.000, 216.000],
    ["M9", 121.000, 220.000],
    ["M9", 125.000, 212.000],
    ["M9", 125.000, 216.000],
    ["M9", 125.000, 220.000],
    ["M9", 129.000, 212.000],
    ["M9", 129.000, 216.000],
    ["M9", 129.000, 220.000],
    ["M9", 171.000, 212.000],
    ["M9", 171.000, 216.000],
    ["M9", 171.000, 220.000],
    ["M9", 175.000, 212.000],
    ["M9", 175.000, 216.000],
    ["M9", 175.000, 220.000],
    ["M9", 179.000, 212.000],
    ["M9", 179.000, 216.000],
    ["M9", 179.000, 220.000],
    ["M9", 221.000, 212.000],
    ["M9", 221.000, 216.000],
    ["M9", 221.000, 220.000],
    ["M9", 225.000, 212.000],
    ["M9", 225.000, 216.000],
    ["M9", 225.000, 220.000],
    ["M9", 229.000, 212.000],
    ["M9", 229.000, 216.000],
    ["M9", 229.000, 220.000],
    ["M9", 271.000, 212.000],
    ["M9", 271.000, 216.000],
    ["M9", 271.000, 220.000],
    ["M9", 275.000, 212.000],
    ["M9", 275.000, 216.000],
    ["M9", 275.000, 220.000],
    ["M9", 279.000, 212.000],
    ["M9", 279.000, 216.000],
    ["M9", 279.000, 220.000],
    ["M9", 321.000, 212.000],
    ["M9", 321.000, 216.000],
    ["M9", 321.000, 220.000],
    ["M9", 325.000, 212.000],
    ["M9", 325.000, 216.000],
    ["M9", 325.000, 220.000],
    ["M9", 329.000, 212.000],
    ["M9", 329.000, 216.000],
    ["M9", 329.000, 220.000],
    ["M9", 371.000, 212.000],
    ["M9", 371.000, 216.000],
    ["M9", 371.000, 220.000],
    ["M9", 375.000, 212.000],
    ["M9", 375.000, 216.000],
    ["M9", 375.000, 220.000],
    ["M9", 379.000, 212.000],
    ["M9", 379.000, 216.000],
    ["M9", 379.000, 220.000],
    ["M9", 421.000, 212.000],
    ["M9", 421.000, 216.000],
    ["M9", 421.000, 220.000],
    ["M9", 425.000, 212.000],
    ["M9", 425.000, 216.000],
    ["M9", 425.000, 220.000],
    ["M9", 429.000, 212.000],
    ["M9", 429.000, 216.000],
    ["M9", 429.000, 220.000],
    ["M9", 471.000, 212.000],
    ["M9", 471.000, 216.000],
    ["M9", 471.000, 220.000],
    ["M9", 475.000, 212.000],
    ["M9", 475.000, 216.000],
    ["M9", 475.000, 220.000],
    ["M9", 479.000, 212.000],
    ["M9", 479.000, 216.000],
    ["M9", 479.000, 220.000],
]
sources.VSS = [
    ["M9", 46.000, 37.000],
    ["M9", 46.000, 41.000],
    ["M9", 46.000, 45.000],
    ["M9", 50.000, 37.000],
    ["M9", 50.000, 41.000],
    ["M9", 50.000, 45.000],
    ["M9", 54.000, 37.000],
    ["M9", 54.000, 41.000],
    ["M9", 54.000, 45.000],
    ["M9", 96.000, 37.000],
    ["M9", 96.000, 41.000],
    ["M9", 96.000, 45.000],
    ["M9", 100.000, 37.000],
    ["M9", 100.000, 41.000],
    ["M9", 100.000, 45.000],
    ["M9", 104.000, 37.000],
    ["M9", 104.000, 41.000],
    ["M9", 104.000, 45.000],
    ["M9", 146.000, 37.000],
    ["M9", 146.000, 41.000],
    ["M9", 146.000, 45.000],
    ["M9", 150.000, 37.000],
    ["M9", 150.000, 41.000],
    ["M9", 150.000, 45.000],
    ["M9", 154.000, 37.000],
    ["M9", 154.000, 41.000],
    ["M9", 154.000, 45.000],
    ["M9", 196.000, 37.000],
    ["M9", 196.000, 41.000],
    ["M9", 196.000, 45.000],
    ["M9", 200.000, 37.000],
    ["M9", 200.000, 41.000],
    ["M9", 200.000, 45.000],
    ["M9", 204.000, 37.000],
    ["M9", 204.000, 41.000],
    ["M9", 204.000, 45.000],
    ["M9", 246.000, 37.000],
    ["M9", 246.000, 41.000],
    ["M9", 246.000, 45.000],
    ["M9", 250.000, 37.000],
    ["M9", 250.000, 41.000],
    ["M9", 250.000, 45.000],
    ["M9", 254.000, 37.000],
    ["M9", 254.000, 41.000],
    ["M9", 254.000, 45.000],
    ["M9", 296.000, 37.000],
    ["M9", 296.000, 41.000],
    ["M9", 296.000, 45.000],
    ["M9", 300.000, 37.000],
    ["M9", 300.000, 41.000],
    ["M9", 300.000, 45.000],
    ["M9", 304.000, 37.000],
    ["M9", 304.000, 41.000],
    ["M9", 304.000, 45.000],
    ["M9", 346.000, 37.000],
    ["M9", 346.000, 41.000],
    ["M9", 346.000, 45.000],
    ["M9", 350.000, 37.000],
    ["M9", 350.000, 41.000],
    ["M9", 350.000, 45.000],
    ["M9", 354.000, 37.000],
    ["M9", 354.000, 41.000],
    ["M9", 354.000, 45.000],
    ["M9", 396.000, 37.000],
    ["M9", 396.000, 41.000],
    ["M9", 396.000, 45.000],
    ["M9", 400.000, 37.000],
    ["M9", 400.000, 41.000],
    ["M9", 400.000, 45.000],
    ["M9", 404.000, 37.000],
    ["M9", 404.000, 41.000],
    ["M9", 404.000, 45.000],
    ["M9", 446.000, 37.000],
    ["M9", 446.000, 41.000],
    ["M9", 446.000, 45.000],
    ["M9", 450.000, 37.000],
    ["M9", 450.000, 41.000],
    ["M9", 450.000, 45.000],
    ["M9", 454.000, 37.000],
    ["M9", 454.000, 41.000],
    ["M9", 454.000, 45.000],
    ["M9", 46.000, 87.000],
    ["M9", 46.000, 91.000],
    ["M9", 46.000, 95.000],
    ["M9", 50.000, 87.000],
    ["M9", 50.000, 91.000],
    ["M9", 50.000, 95.000],
    ["M9", 54.000, 87.000],
    ["M9", 54.000, 91.000],
    ["M9", 54.000, 95.000],
    ["M9", 96.000, 87.000],
    ["M9", 96.000, 91.000],
    ["M9", 96.000, 95.000],
    ["M9", 100.000, 87.000],
    ["M9", 100.000, 91.000],
    ["M9", 100.000, 95.000],
    ["M9", 104.000, 87.000],
    ["M9", 104.000, 91.000],
    ["M9", 104.000, 95.000],
    ["M9", 146.000, 87.000],
    ["M9", 146.000, 91.000],
    ["M9", 146.000, 95.000],
    ["M9", 150.000, 87.000],
    ["M9", 150.000, 91.000],
    ["M9", 150.000, 95.000],
    ["M9", 154.000, 87.000],
    ["M9", 154.000, 91.000],
    ["M9", 154.000, 95.000],
    ["M9", 196.000, 87.000],
    ["M9", 196.000, 91.000],
    ["M9", 196.000, 95.000],
    ["M9", 200.000, 87.000],
    ["M9", 200.000, 91.000],
    ["M9", 200.000, 95.000],
    ["M9", 204.000, 87.000],
    ["M9", 204.000, 91.000],
    ["M9", 204.000, 95.000],
    ["M9", 246.000, 87.000],
    ["M9", 246.000, 91.000],
    ["M9", 246.000, 95.000],
    ["M9", 250.000, 87.000],
    ["M9", 250.000, 91.000],
    ["M9", 250.000, 95.000],
    ["M9", 254.000, 87.000],
    ["M9", 254.000, 91.000],
    ["M9", 254.000, 95.000],
    ["M9", 296.000, 87.000],
    ["M9", 296.000, 91.000],
    ["M9", 296.000, 95.000],
    ["M9", 300.000, 87.000],
    ["M9", 300.000, 91.000],
    ["M9", 300.000, 95.000],
    ["M9", 304.000, 87.000],
    ["M9", 304.000, 91.000],
    ["M9", 304.000, 95.000],
    ["M9", 346.000, 87.000],
    ["M9", 346.000, 91.000],
    ["M9", 346.000, 95.000],
    ["M9", 350.000, 87.000],
    ["M9", 350.000, 91.000],
    ["M9", 350.000, 95.000],
    ["M9", 354.000, 87.000],
    ["M9", 354.000, 91.000],
    ["M9", 354.000, 95.000],
    ["M9", 396.000, 87.000],
    ["M9", 396.000, 91.000],
    ["M9", 396.000, 95.000],
    ["M9", 400.000, 87.000],
    ["M9", 400.000, 91.000],
    ["M9", 400.000, 95.000],
    ["M9", 404.000, 87.000],
    ["M9", 404.000, 91.000],
    ["M9", 404.000, 95.000],
    ["M9", 446.000, 87.000],
    ["M9", 446.000, 91.000],
    ["M9", 446.000, 95.000],
    ["M9", 450.000, 87.000],
    ["M9", 450.000, 91.000],
    ["M9", 450.000, 95.000],
    ["M9", 454.000, 87.000],
    ["M9", 454.000, 91.000],
    ["M9", 454.000, 95.000],
    ["M9", 46.000, 137.000],
    ["M9", 46.000, 141.000],
    ["M9", 46.000, 145.000],
    ["M9", 50.000, 137.000],
    ["M9", 50.000, 141.000],
    ["M9", 50.000, 145.000],
    ["M9", 54.000, 137.000],
    ["M9", 54.000, 141.000],
    ["M9", 54.000, 145.000],
    ["M9", 96.000, 137.000],
    ["M9", 96.000, 141.000],
    ["M9", 96.000, 145.000],
    ["M9", 100.000, 137.000],
    ["M9", 100.000, 141.000],
    ["M9", 100.000, 145.000],
    ["M9", 104.000, 137.000],
    ["M9", 104.000, 141.000],
    ["M9", 104.000, 145.000],
    ["M9", 146.000, 137.000],
    ["M9", 146.000, 141.000],
    ["M9", 146.000, 145.000],
    ["M9", 150.000, 137.000],
    ["M9", 150.000, 141.000],
    ["M9", 150.000, 145.000],
    ["M9", 154.000, 137.000],
    ["M9", 154.000, 141.000],
    ["M9", 154.000, 145.000],
    ["M9", 196.000, 137.000],
    ["M9", 196.000, 141.000],
    ["M9", 196.000, 145.000],
    ["M9", 200.000, 137.000],
    ["M9", 200.000, 141.000],
    ["M9", 200.000, 145.000],
    ["M9", 204.000, 137.000],
    ["M9", 204.000, 141.000],
    ["M9", 204.000, 145.000],
    ["M9", 246.000, 137.000],
    ["M9", 246.000, 141.000],
    ["M9", 246.000, 145.000],
    ["M9", 250.000, 137.000],
    ["M9", 250.000, 141.000],
    ["M9", 250.000, 145.000],
    ["M9", 254.000, 137.000],
    ["M9", 254.000, 141.000],
    ["M9", 254.000, 145.000],
    ["M9", 296.000, 137.000],
    ["M9", 296.000, 141.000],
    ["M9", 296.000, 145.000],
    ["M9", 300.000, 137.000],
    ["M9", 300.000, 141.000],
    ["M9", 300.000, 145.000],
    ["M9", 304.000, 137.000],
    ["M9", 304.000, 141.000],
    ["M9", 304.000, 145.000],
    ["M9", 346.000, 137.000],
    ["M9", 346.000, 141.000],
    ["M9", 346.000, 145.000],
    ["M9", 350.000, 137.000],
    ["M9", 350.000, 141.000],
    ["M9", 350.000, 145.000],
    ["M9", 354.000, 137.000],
    ["M9", 354.000, 141.000],
    ["M9", 354.000, 145.000],
    ["M9", 396.000, 137.000],
    ["M9", 396.000, 141.000],
    ["M9", 396.000, 145.000],
    ["M9", 400.000, 137.000],
    ["M9", 400.000, 141.000],
    ["M9", 400.000, 145.000],
    ["M9", 404.000, 137.000],
    ["M9", 404.000, 141.000],
    ["M9", 404.000, 145.000],
    ["M9", 446.000, 137.000],
    ["M9", 446.000, 141.000],
    ["M9", 446.000, 145.000],
    ["M9", 450.000, 137.000],
    ["M9", 450.000, 141.000],
    ["M9", 450.000, 145.000],
    ["M9", 454.000, 137.000],
    ["M9", 454.000, 141.000],
    ["M9", 454.000, 145.000],
    ["M9", 46.000, 187.000],
    ["M9", 46.000, 191.000],
    ["M9", 46.000, 195.000],
    ["M9", 50.000, 187.000],
    ["M9", 50.000, 191.000],
    ["M9", 50.000, 195.000],
    ["M9", 54.000, 187.000],
    ["M9", 54.000, 191.000],
    ["M9", 54.000, 195.000],
    ["M9", 96.000, 187.000],
    ["M9", 96.000, 191.000],
    ["M9", 96.000, 195.000],
    ["M9", 100.000, 187.000],
    ["M9", 100.000, 191.000],
    ["M9", 100.000, 195.000],
    ["M9", 104.000, 187.000],
    ["M9", 104.000, 191.000],
    ["M9", 104.000, 195.000],
    ["M9", 146.000, 187.000],
    ["M9", 146.000, 191.000],
    ["M9", 146.000, 195.000],
    ["M9", 150.000, 187.000],
    ["M9", 150.000, 191.000],
    ["M9", 150.000, 195.000],
    ["M9", 154.000, 187.000],
    ["M9", 154.000, 191.000],
    ["M9", 154.000, 195.000],
    ["M9", 196.000, 187.000],
    ["M9", 196.000, 191.000],
    ["M9", 196.000, 195.000],
    ["M9", 200.000, 187.000],
    ["M9", 200.000, 191.000],
    ["M9", 200.000, 195.000],
    ["M9", 204.000, 187.000],
    ["M9", 204.000, 191.000],
    ["M9", 204.000, 195.000],
    ["M9", 246.000, 187.000],
    ["M9", 246.000, 191.000],
    ["M9", 246.000, 195.000],
    ["M9", 250.000, 187.000],
    ["M9", 250.000, 191.000],
    ["M9", 250.000, 195.000],
    ["M9", 254.000, 187.000],
    ["M9", 254.000, 191.000],
    ["M9", 254.000, 195.000],
    ["M9", 296.000, 187.000],
    ["M9", 296.000, 191.000],
    ["M9", 296.000, 195.000],
    ["M9", 300.000, 187.000],
    ["M9", 300.000, 191.000],
    ["M9", 300.000, 195.000],
    ["M9", 304.000, 187.000],
    ["M9", 304.000, 191.000],
    ["M9", 304.000, 195.000],
    ["M9", 346.000, 187.000],
    ["M9", 346.000, 191.000],
    ["M9", 346.000, 195.000],
    ["M9", 350.000, 187.000],
    ["M9", 350.000, 191.000],
    ["M9", 350.000, 195.000],
    ["M9", 354.000, 187.000],
    ["M9", 354.000, 191.000],
    ["M9", 354.000, 195.000],
    ["M9", 396.000, 187.000],
    ["M9", 396.000, 191.000],
    ["M9", 396.000, 195.000],
    ["M9", 400.000, 187.000],
    ["M9", 400.000, 191.000],
    ["M9", 400.000, 195.000],
    ["M9", 404.000, 187.000],
    ["M9", 404.000, 191.000],
    ["M9", 404.000, 195.000],
    ["M9", 446.000, 187.000],
    ["M9", 446.000, 191.000],
    ["M9", 446.000, 195.000],
    ["M9", 450.000, 187.000],
    ["M9", 450.000, 191.000],
    ["M9", 450.000, 195.000],
    ["M9", 454.000, 187.000],
    ["M9", 454.000, 191.000],
    ["M9", 454.000, 195.000],
]
