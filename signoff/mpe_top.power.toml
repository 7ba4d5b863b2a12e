# Bump feed points of mpe_top, written by scripts/make_top_bumps.py

[power]
sources.VDD = [
    ["M9", 18.600, 12.000],
    ["M9", 18.600, 16.000],
    ["M9", 18.600, 20.000],
    ["M9", 21.800, 12.000],
    ["M9", 21.800, 16.000],
    ["M9", 21.800, 20.000],
    ["M9", 25.000, 12.000],
    ["M9", 25.000, 16.000],
    ["M9", 25.000, 20.000],
    ["M9", 28.200, 12.000],
    ["M9", 28.200, 16.000],
    ["M9", 28.200, 20.000],
    ["M9", 31.400, 12.000],
    ["M9", 31.400, 16.000],
    ["M9", 31.400, 20.000],
    ["M9", 68.600, 12.000],
    ["M9", 68.600, 16.000],
    ["M9", 68.600, 20.000],
    ["M9", 71.800, 12.000],
    ["M9", 71.800, 16.000],
    ["M9", 71.800, 20.000],
    ["M9", 75.000, 12.000],
    ["M9", 75.000, 16.000],
    ["M9", 75.000, 20.000],
    ["M9", 78.200, 12.000],
    ["M9", 78.200, 16.000],
    ["M9", 78.200, 20.000],
    ["M9", 81.400, 12.000],
    ["M9", 81.400, 16.000],
    ["M9", 81.400, 20.000],
    ["M9", 118.600, 12.000],
    ["M9", 118.600, 16.000],
    ["M9", 118.600, 20.000],
    ["M9", 121.800, 12.000],
    ["M9", 121.800, 16.000],
    ["M9", 121.800, 20.000],
    ["M9", 125.000, 12.000],
    ["M9", 125.000, 16.000],
    ["M9", 125.000, 20.000],
    ["M9", 128.200, 12.000],
    ["M9", 128.200, 16.000],
    ["M9", 128.200, 20.000],
    ["M9", 131.400, 12.000],
    ["M9", 131.400, 16.000],
    ["M9", 131.400, 20.000],
    ["M9", 168.600, 12.000],
    ["M9", 168.600, 16.000],
    ["M9", 168.600, 20.000],
    ["M9", 171.800, 12.000],
    ["M9", 171.800, 16.000],
    ["M9", 171.800, 20.000],
    ["M9", 175.000, 12.000],
    ["M9", 175.000, 16.000],
    ["M9", 175.000, 20.000],
    ["M9", 178.200, 12.000],
    ["M9", 178.200, 16.000],
    ["M9", 178.200, 20.000],
    ["M9", 181.400, 12.000],
    ["M9", 181.400, 16.000],
    ["M9", 181.400, 20.000],
    ["M9", 218.600, 12.000],
    ["M9", 218.600, 16.000],
    ["M9", 218.600, 20.000],
    ["M9", 221.800, 12.000],
    ["M9", 221.800, 16.000],
    ["M9", 221.800, 20.000],
    ["M9", 225.000, 12.000],
    ["M9", 225.000, 16.000],
    ["M9", 225.000, 20.000],
    ["M9", 228.200, 12.000],
    ["M9", 228.200, 16.000],
    ["M9", 228.200, 20.000],
    ["M9", 231.400, 12.000],
    ["M9", 231.400, 16.000],
    ["M9", 231.400, 20.000],
    ["M9", 268.600, 12.000],
    ["M9", 268.600, 16.000],
    ["M9", 268.600, 20.000],
    ["M9", 271.800, 12.000],
    ["M9", 271.800, 16.000],
    ["M9", 271.800, 20.000],
    ["M9", 275.000, 12.000],
    ["M9", 275.000, 16.000],
    ["M9", 275.000, 20.000],
    ["M9", 278.200, 12.000],
    ["M9", 278.200, 16.000],
    ["M9", 278.200, 20.000],
    ["M9", 281.400, 12.000],
    ["M9", 281.400, 16.000],
    ["M9", 281.400, 20.000],
    ["M9", 318.600, 12.000],
    ["M9", 318.600, 16.000],
    ["M9", 318.600, 20.000],
    ["M9", 321.800, 12.000],
    ["M9", 321.800, 16.000],
    ["M9", 321.800, 20.000],
    ["M9", 325.000, 12.000],
    ["M9", 325.000, 16.000],
    ["M9", 325.000, 20.000],
    ["M9", 328.200, 12.000],
    ["M9", 328.200, 16.000],
    ["M9", 328.200, 20.000],
    ["M9", 331.400, 12.000],
    ["M9", 331.400, 16.000],
    ["M9", 331.400, 20.000],
    ["M9", 368.600, 12.000],
    ["M9", 368.600, 16.000],
    ["M9", 368.600, 20.000],
    ["M9", 371.800, 12.000],
    ["M9", 371.800, 16.000],
    ["M9", 371.800, 20.000],
    ["M9", 375.000, 12.000],
    ["M9", 375.000, 16.000],
    ["M9", 375.000, 20.000],
    ["M9", 378.200, 12.000],
    ["M9", 378.200, 16.000],
    ["M9", 378.200, 20.000],
    ["M9", 381.400, 12.000],
    ["M9", 381.400, 16.000],
    ["M9", 381.400, 20.000],
    ["M9", 418.600, 12.000],
    ["M9", 418.600, 16.000],
    ["M9", 418.600, 20.000],
    ["M9", 421.800, 12.000],
    ["M9", 421.800, 16.000],
    ["M9", 421.800, 20.000],
    ["M9", 425.000, 12.000],
    ["M9", 425.000, 16.000],
    ["M9", 425.000, 20.000],
    ["M9", 428.200, 12.000],
    ["M9", 428.200, 16.000],
    ["M9", 428.200, 20.000],
    ["M9", 431.400, 12.000],
    ["M9", 431.400, 16.000],
    ["M9", 431.400, 20.000],
    ["M9", 468.600, 12.000],
    ["M9", 468.600, 16.000],
    ["M9", 468.600, 20.000],
    ["M9", 471.800, 12.000],
    ["M9", 471.800, 16.000],
    ["M9", 471.800, 20.000],
    ["M9", 475.000, 12.000],
    ["M9", 475.000, 16.000],
    ["M9", 475.000, 20.000],
    ["M9", 478.200, 12.000],
    ["M9", 478.200, 16.000],
    ["M9", 478.200, 20.000],
    ["M9", 481.400, 12.000],
    ["M9", 481.400, 16.000],
    ["M9", 481.400, 20.000],
    ["M9", 18.600, 62.000],
    ["M9", 18.600, 66.000],
    ["M9", 18.600, 70.000],
    ["M9", 21.800, 62.000],
    ["M9", 21.800, 66.000],
    ["M9", 21.800, 70.000],
    ["M9", 25.000, 62.000],
    ["M9", 25.000, 66.000],
    ["M9", 25.000, 70.000],
    ["M9", 28.200, 62.000],
    ["M9", 28.200, 66.000],
    ["M9", 28.200, 70.000],
    ["M9", 31.400, 62.000],
    ["M9", 31.400, 66.000],
    ["M9", 31.400, 70.000],
    ["M9", 68.600, 62.000],
    ["M9", 68.600, 66.000],
    ["M9", 68.600, 70.000],
    ["M9", 71.800, 62.000],
    ["M9", 71.800, 66.000],
    ["M9", 71.800, 70.000],
    ["M9", 75.000, 62.000],
    ["M9", 75.000, 66.000],
    ["M9", 75.000, 70.000],
    ["M9", 78.200, 62.000],
    ["M9", 78.200, 66.000],
    ["M9", 78.200, 70.000],
    ["M9", 81.400, 62.000],
    ["M9", 81.400, 66.000],
    ["M9", 81.400, 70.000],
    ["M9", 118.600, 62.000],
    ["M9", 118.600, 66.000],
    ["M9", 118.600, 70.000],
    ["M9", 121.800, 62.000],
    ["M9", 121.800, 66.000],
    ["M9", 121.800, 70.000],
    ["M9", 125.000, 62.000],
    ["M9", 125.000, 66.000],
    ["M9", 125.000, 70.000],
    ["M9", 128.200, 62.000],
    ["M9", 128.200, 66.000],
    ["M9", 128.200, 70.000],
    ["M9", 131.400, 62.000],
    ["M9", 131.400, 66.000],
    ["M9", 131.400, 70.000],
    ["M9", 168.600, 62.000],
    ["M9", 168.600, 66.000],
    ["M9", 168.600, 70.000],
    ["M9", 171.800, 62.000],
    ["M9", 171.800, 66.000],
    ["M9", 171.800, 70.000],
    ["M9", 175.000, 62.000],
    ["M9", 175.000, 66.000],
    ["M9", 175.000, 70.000],
    ["M9", 178.200, 62.000],
    ["M9", 178.200, 66.000],
    ["M9", 178.200, 70.000],
    ["M9", 181.400, 62.000],
    ["M9", 181.400, 66.000],
    ["M9", 181.400, 70.000],
    ["M9", 218.600, 62.000],
    ["M9", 218.600, 66.000],
    ["M9", 218.600, 70.000],
    ["M9", 221.800, 62.000],
    ["M9", 221.800, 66.000],
    ["M9", 221.800, 70.000],
    ["M9", 225.000, 62.000],
    ["M9", 225.000, 66.000],
    ["M9", 225.000, 70.000],
    ["M9", 228.200, 62.000],
    ["M9", 228.200, 66.000],
    ["M9", 228.200, 70.000],
    ["M9", 231.400, 62.000],
    ["M9", 231.400, 66.000],
    ["M9", 231.400, 70.000],
    ["M9", 268.600, 62.000],
    ["M9", 268.600, 66.000],
    ["M9", 268.600, 70.000],
    ["M9", 271.800, 62.000],
    ["M9", 271.800, 66.000],
    ["M9", 271.800, 70.000],
    ["M9", 275.000, 62.000],
    ["M9", 275.000, 66.000],
    ["M9", 275.000, 70.000],
    ["M9", 278.200, 62.000],
    ["M9", 278.200, 66.000],
    ["M9", 278.200, 70.000],
    ["M9", 281.400, 62.000],
    ["M9", 281.400, 66.000],
    ["M9", 281.400, 70.000],
    ["M9", 318.600, 62.000],
    ["M9", 318.600, 66.000],
    ["M9", 318.600, 70.000],
    ["M9", 321.800, 62.000],
    ["M9", 321.800, 66.000],
    ["M9", 321.800, 70.000],
    ["M9", 325.000, 62.000],
    ["M9", 325.000, 66.000],
    ["M9", 325.000, 70.000],
    ["M9", 328.200, 62.000],
    ["M9", 328.200, 66.000],
    ["M9", 328.200, 70.000],
    ["M9", 331.400, 62.000],
    ["M9", 331.400, 66.000],
    ["M9", 331.400, 70.000],
    ["M9", 368.600, 62.000],
    ["M9", 368.600, 66.000],
    ["M9", 368.600, 70.000],
    ["M9", 371.800, 62.000],
    ["M9", 371.800, 66.000],
    ["M9", 371.800, 70.000],
    ["M9", 375.000, 62.000],
    ["M9", 375.000, 66.000],
    ["M9", 375.000, 70.000],
    ["M9", 378.200, 62.000],
    ["M9", 378.200, 66.000],
    ["M9", 378.200, 70.000],
    ["M9", 381.400, 62.000],
    ["M9", 381.400, 66.000],
    ["M9", 381.400, 70.000],
    ["M9", 418.600, 62.000],
    ["M9", 418.600, 66.000],
    ["M9", 418.600, 70.000],
    ["M9", 421.800, 62.000],
    ["M9", 421.800, 66.000],
    ["M9", 421.800, 70.000],
    ["M9", 425.000, 62.000],
    ["M9", 425.000, 66.000],
    ["M9", 425.000, 70.000],
    ["M9", 428.200, 62.000],
    ["M9", 428.200, 66.000],
    ["M9", 428.200, 70.000],
    ["M9", 431.400, 62.000],
    ["M9", 431.400, 66.000],
    ["M9", 431.400, 70.000],
    ["M9", 468.600, 62.000],
    ["M9", 468.600, 66.000],
    ["M9", 468.600, 70.000],
    ["M9", 471.800, 62.000],
    ["M9", 471.800, 66.000],
    ["M9", 471.800, 70.000],
    ["M9", 475.000, 62.000],
    ["M9", 475.000, 66.000],
    ["M9", 475.000, 70.000],
    ["M9", 478.200, 62.000],
    ["M9", 478.200, 66.000],
    ["M9", 478.200, 70.000],
    ["M9", 481.400, 62.000],
    ["M9", 481.400, 66.000],
    ["M9", 481.400, 70.000],
    ["M9", 18.600, 112.000],
    ["M9", 18.600, 116.000],
    ["M9", 18.600, 120.000],
    ["M9", 21.800, 112.000],
    ["M9", 21.800, 116.000],
    ["M9", 21.800, 120.000],
    ["M9", 25.000, 112.000],
    ["M9", 25.000, 116.000],
    ["M9", 25.000, 120.000],
    ["M9", 28.200, 112.000],
    ["M9", 28.200, 116.000],
    ["M9", 28.200, 120.000],
    ["M9", 31.400, 112.000],
    ["M9", 31.400, 116.000],
    ["M9", 31.400, 120.000],
    ["M9", 68.600, 112.000],
    ["M9", 68.600, 116.000],
    ["M9", 68.600, 120.000],
    ["M9", 71.800, 112.000],
    ["M9", 71.800, 116.000],
    ["M9", 71.800, 120.000],
    ["M9", 75.000, 112.000],
    ["M9", 75.000, 116.000],
    ["M9", 75.000, 120.000],
    ["M9", 78.200, 112.000],
    ["M9", 78.200, 116.000],
    ["M9", 78.200, 120.000],
    ["M9", 81.400, 112.000],
    ["M9", 81.400, 116.000],
    ["M9", 81.400, 120.000],
    ["M9", 118.600, 112.000],
    ["M9", 118.600, 116.000],
    ["M9", 118.600, 120.000],
    ["M9", 121.800, 112.000],
    ["M9", 121.800, 116.000],
    ["M9", 121.800, 120.000],
    ["M9", 125.000, 112.000],
    ["M9", 125.000, 116.000],
    ["M9", 125.000, 120.000],
    ["M9", 128.200, 112.000],
    ["M9", 128.200, 116.000],
    ["M9", 128.200, 120.000],
    ["M9", 131.400, 112.000],
    ["M9", 131.400, 116.000],
    ["M9", 131.400, 120.000],
    ["M9", 168.600, 112.000],
    ["M9", 168.600, 116.000],
    ["M9", 168.600, 120.000],
    ["M9", 171.800, 112.000],
    ["M9", 171.800, 116.000],
    ["M9", 171.800, 120.000],
    ["M9", 175.000, 112.000],
    ["M9", 175.000, 116.000],
    ["M9", 175.000, 120.000],
    ["M9", 178.200, 112.000],
    ["M9", 178.200, 116.000],
    ["M9", 178.200, 120.000],
    ["M9", 181.400, 112.000],
    ["M9", 181.400, 116.000],
    ["M9", 181.400, 120.000],
    ["M9", 218.600, 112.000],
    ["M9", 218.600, 116.000],
    ["M9", 218.600, 120.000],
    ["M9", 221.800, 112.000],
    ["M9", 221.800, 116.000],
    ["M9", 221.800, 120.000],
    ["M9", 225.000, 112.000],
    ["M9", 225.000, 116.000],
    ["M9", 225.000, 120.000],
    ["M9", 228.200, 112.000],
    ["M9", 228.200, 116.000],
    ["M9", 228.200, 120.000],
    ["M9", 231.400, 112.000],
    ["M9", 231.400, 116.000],
    ["M9", 231.400, 120.000],
    ["M9", 268.600, 112.000],
    ["M9", 268.600, 116.000],
    ["M9", 268.600, 120.000],
    ["M9", 271.800, 112.000],
    ["M9", 271.800, 116.000],
    ["M9", 271.800, 120.000],
    ["M9", 275.000, 112.000],
    ["M9", 275.000, 116.000],
    ["M9", 275.000, 120.000],
    ["M9", 278.200, 112.000],
    ["M9", 278.200, 116.000],
    ["M9", 278.200, 120.000],
    ["M9", 281.400, 112.000],
    ["M9", 281.400, 116.000],
    ["M9", 281.400, 120.000],
    ["M9", 318.600, 112.000],
    ["M9", 318.600, 116.000],
    ["M9", 318.600, 120.000],
    ["M9", 321.800, 112.000],
    ["M9", 321.800, 116.000],
    ["M9", 321.800, 120.000],
    ["M9", 325.000, 112.000],
    ["M9", 325.000, 116.000],
    ["M9", 325.000, 120.000],
    ["M9", 328.200, 112.000],
    ["M9", 328.200, 116.000],
    ["M9", 328.200, 120.000],
    ["M9", 331.400, 112.000],
    ["M9", 331.400, 116.000],
    ["M9", 331.400, 120.000],
    ["M9", 368.600, 112.000],
    ["M9", 368.600, 116.000],
    ["M9", 368.600, 120.000],
    ["M9", 371.800, 112.000],
    ["M9", 371.800, 116.000],
    ["M9", 371.800, 120.000],
    ["M9", 375.000, 112.000],
    ["M9", 375.000, 116.000],
    ["M9", 375.000, 120.000],
    ["M9", 378.200, 112.000],
    ["M9", 378.200, 116.000],
    ["M9", 378.200, 120.000],
    ["M9", 381.400, 112.000],
    ["M9", 381.400, 116.000],
    ["M9", 381.400, 120.000],
    ["M9", 418.600, 112.000],
    ["M9", 418.600, 116.000],
    ["M9", 418.600, 120.000],
    ["M9", 421.800, 112.000],
    ["M9", 421.800, 116.000],
    ["M9", 421.800, 120.000],
    ["M9", 425.000, 112.000],
    ["M9", 425.000, 116.000],
    ["M9", 425.000, 120.000],
    ["M9", 428.200, 112.000],
    ["M9", 428.200, 116.000],
    ["M9", 428.200, 120.000],
    ["M9", 431.400, 112.000],
    ["M9", 431.400, 116.000],
    ["M9", 431.400, 120.000],
    ["M9", 468.600, 112.000],
    ["M9", 468.600, 116.000],
    ["M9", 468.600, 120.000],
    ["M9", 471.800, 112.000],
    ["M9", 471.800, 116.000],
    ["M9", 471.800, 120.000],
    ["M9", 475.000, 112.000],
    ["M9", 475.000, 116.000],
    ["M9", 475.000, 120.000],
    ["M9", 478.200, 112.000],
    ["M9", 478.200, 116.000],
    ["M9", 478.200, 120.000],
    ["M9", 481.400, 112.000],
    ["M9", 481.400, 116.000],
    ["M9", 481.400, 120.000],
    ["M9", 18.600, 162.000],
    ["M9", 18.600, 166.000],
    ["M9", 18.600, 170.000],
    ["M9", 21.800, 162.000],
    ["M9", 21.800, 166.000],
    ["M9", 21.800, 170.000],
    ["M9", 25.000, 162.000],
    ["M9", 25.000, 166.000],
    ["M9", 25.000, 170.000],
    ["M9", 28.200, 162.000],
    ["M9", 28.200, 166.000],
    ["M9", 28.200, 170.000],
    ["M9", 31.400, 162.000],
    ["M9", 31.400, 166.000],
    ["M9", 31.400, 170.000],
    ["M9", 68.600, 162.000],
    ["M9", 68.600, 166.000],
    ["M9", 68.600, 170.000],
    ["M9", 71.800, 162.000],
    ["M9", 71.800, 166.000],
    ["M9", 71.800, 170.000],
    ["M9", 75.000, 162.000],
    ["M9", 75.000, 166.000],
    ["M9", 75.000, 170.000],
    ["M9", 78.200, 162.000],
    ["M9", 78.200, 166.000],
    ["M9", 78.200, 170.000],
    ["M9", 81.400, 162.000],
    ["M9", 81.400, 166.000],
    ["M9", 81.400, 170.000],
    ["M9", 118.600, 162.000],
    ["M9", 118.600, 166.000],
    ["M9", 118.600, 170.000],
    ["M9", 121.800, 162.000],
    ["M9", 121.800, 166.000],
    ["M9", 121.800, 170.000],
    ["M9", 125.000, 162.000],
    ["M9", 125.000, 166.000],
    ["M9", 125.000, 170.000],
    ["M9", 128.200, 162.000],
    ["M9", 128.200, 166.000],
    ["M9", 128.200, 170.000],
    ["M9", 131.400, 162.000],
    ["M9", 131.400, 166.000],
    ["M9", 131.400, 170.000],
    ["M9", 168.600, 162.000],
    ["M9", 168.600, 166.000],
    ["M9", 168.600, 170.000],
    ["M9", 171.800, 162.000],
    ["M9", 171.800, 166.000],
    ["M9", 171.800, 170.000],
    ["M9", 175.000, 162.000],
    ["M9", 175.000, 166.000],
    ["M9", 175.000, 170.000],
    ["M9", 178.200, 162.000],
    ["M9", 178.200, 166.000],
    ["M9", 178.200, 170.000],
    ["M9", 181.400, 162.000],
    ["M9", 181.400, 166.000],
    ["M9", 181.400, 170.000],
    ["M9", 218.600, 162.000],
    ["M9", 218.600, 166.000],
    ["M9", 218.600, 170.000],
    ["M9", 221.800, 162.000],
    ["M9", 221.800, 166.000],
    ["M9", 221.800, 170.000],
    ["M9", 225.000, 162.000],
    ["M9", 225.000, 166.000],
    ["M9", 225.000, 170.000],
    ["M9", 228.200, 162.000],
    ["M9", 228.200, 166.000],
    ["M9", 228.200, 170.000],
    ["M9", 231.400, 162.000],
    ["M9", 231.400, 166.000],
    ["M9", 231.400, 170.000],
    ["M9", 268.600, 162.000],
    ["M9", 268.600, 166.000],
    ["M9", 268.600, 170.000],
    ["M9", 271.800, 162.000],
    ["M9", 271.800, 166.000],
    ["M9", 271.800, 170.000],
    ["M9", 275.000, 162.000],
    ["M9", 275.000, 166.000],
    ["M9", 275.000, 170.000],
    ["M9", 278.200, 162.000],
    ["M9", 278.200, 166.000],
    ["M9", 278.200, 170.000],
    ["M9", 281.400, 162.000],
    ["M9", 281.400, 166.000],
    ["M9", 281.400, 170.000],
    ["M9", 318.600, 162.000],
    ["M9", 318.600, 166.000],
    ["M9", 318.600, 170.000],
    ["M9", 321.800, 162.000],
    ["M9", 321.800, 166.000],
    ["M9", 321.800, 170.000],
    ["M9", 325.000, 162.000],
    ["M9", 325.000, 166.000],
    ["M9", 325.000, 170.000],
    ["M9", 328.200, 162.000],
    ["M9", 328.200, 166.000],
    ["M9", 328.200, 170.000],
    ["M9", 331.400, 162.000],
    ["M9", 331.400, 166.000],
    ["M9", 331.400, 170.000],
    ["M9", 368.600, 162.000],
    ["M9", 368.600, 166.000],
    ["M9", 368.600, 170.000],
    ["M9", 371.800, 162.000],
    ["M9", 371.800, 166.000],
    ["M9", 371.800, 170.000],
    ["M9", 375.000, 162.000],
    ["M9", 375.000, 166.000],
    ["M9", 375.000, 170.000],
    ["M9", 378.200, 162.000],
    ["M9", 378.200, 166.000],
    ["M9", 378.200, 170.000],
    ["M9", 381.400, 162.000],
    ["M9", 381.400, 166.000],
    ["M9", 381.400, 170.000],
    ["M9", 418.600, 162.000],
    ["M9", 418.600, 166.000],
    ["M9", 418.600, 170.000],
    ["M9", 421.800, 162.000],
    ["M9", 421.800, 166.000],
    ["M9", 421.800, 170.000],
    ["M9", 425.000, 162.000],
    ["M9", 425.000, 166.000],
    ["M9", 425.000, 170.000],
    ["M9", 428.200, 162.000],
    ["M9", 428.200, 166.000],
    ["M9", 428.200, 170.000],
    ["M9", 431.400, 162.000],
    ["M9", 431.400, 166.000],
    ["M9", 431.400, 170.000],
    ["M9", 468.600, 162.000],
    ["M9", 468.600, 166.000],
    ["M9", 468.600, 170.000],
    ["M9", 471.800, 162.000],
    ["M9", 471.800, 166.000],
    ["M9", 471.800, 170.000],
    ["M9", 475.000, 162.000],
    ["M9", 475.000, 166.000],
    ["M9", 475.000, 170.000],
    ["M9", 478.200, 162.000],
    ["M9", 478.200, 166.000],
    ["M9", 478.200, 170.000],
    ["M9", 481.400, 162.000],
    ["M9", 481.400, 166.000],
    ["M9", 481.400, 170.000],
    ["M9", 18.600, 212.000],
    ["M9", 18.600, 216.000],
    ["M9", 18.600, 220.000],
    ["M9", 21.800, 212.000],
    ["M9", 21.800, 216.000],
    ["M9", 21.800, 220.000],
    ["M9", 25.000, 212.000],
    ["M9", 25.000, 216.000],
    ["M9", 25.000, 220.000],
    ["M9", 28.200, 212.000],
    ["M9", 28.200, 216.000],
    ["M9", 28.200, 220.000],
    ["M9", 31.400, 212.000],
    ["M9", 31.400, 216.000],
    ["M9", 31.400, 220.000],
    ["M9", 68.600, 212.000],
    ["M9", 68.600, 216.000],
    ["M9", 68.600, 220.000],
    ["M9", 71.800, 212.000],
    ["M9", 71.800, 216.000],
    ["M9", 71.800, 220.000],
    ["M9", 75.000, 212.000],
    ["M9", 75.000, 216.000],
    ["M9", 75.000, 220.000],
    ["M9", 78.200, 212.000],
    ["M9", 78.200, 216.000],
    ["M9", 78.200, 220.000],
    ["M9", 81.400, 212.000],
    ["M9", 81.400, 216.000],
    ["M9", 81.400, 220.000],
    ["M9", 118.600, 212.000],
    ["M9", 118.600, 216.000],
    ["M9", 118.600, 220.000],
    ["M9", 121.800, 212.000],
    ["M9", 121.800, 216.000],
    ["M9", 121.800, 220.000],
    ["M9", 125.000, 212.000],
    ["M9", 125.000, 216.000],
    ["M9", 125.000, 220.000],
    ["M9", 128.200, 212.000],
    ["M9", 128.200, 216.000],
    ["M9", 128.200, 220.000],
    ["M9", 131.400, 212.000],
    ["M9", 131.400, 216.000],
    ["M9", 131.400, 220.000],
    ["M9", 168.600, 212.000],
    ["M9", 168.600, 216.000],
    ["M9", 168.600, 220.000],
    ["M9", 171.800, 212.000],
    ["M9", 171.800, 216.000],
    ["M9", 171.800, 220.000],
    ["M9", 175.000, 212.000],
    ["M9", 175.000, 216.000],
    ["M9", 175.000, 220.000],
    ["M9", 178.200, 212.000],
    ["M9", 178.200, 216.000],
    ["M9", 178.200, 220.000],
    ["M9", 181.400, 212.000],
    ["M9", 181.400, 216.000],
    ["M9", 181.400, 220.000],
    ["M9", 218.600, 212.000],
    ["M9", 218.600, 216.000],
    ["M9", 218.600, 220.000],
    ["M9", 221.800, 212.000],
    ["M9", 221.800, 216.000],
    ["M9", 221.800, 220.000],
    ["M9", 225.000, 212.000],
    ["M9", 225.000, 216.000],
    ["M9", 225.000, 220.000],
    ["M9", 228.200, 212.000],
    ["M9", 228.200, 216.000],
    ["M9", 228.200, 220.000],
    ["M9", 231.400, 212.000],
    ["M9", 231.400, 216.000],
    ["M9", 231.400, 220.000],
    ["M9", 268.600, 212.000],
    ["M9", 268.600, 216.000],
    ["M9", 268.600, 220.000],
    ["M9", 271.800, 212.000],
    ["M9", 271.800, 216.000],
    ["M9", 271.800, 220.000],
    ["M9", 275.000, 212.000],
    ["M9", 275.000, 216.000],
    ["M9", 275.000, 220.000],
    ["M9", 278.200, 212.000],
    ["M9", 278.200, 216.000],
    ["M9", 278.200, 220.000],
    ["M9", 281.400, 212.000],
    ["M9", 281.400, 216.000],
    ["M9", 281.400, 220.000],
    ["M9", 318.600, 212.000],
    ["M9", 318.600, 216.000],
    ["M9", 318.600, 220.000],
    ["M9", 321.800, 212.000],
    ["M9", 321.800, 216.000],
    ["M9", 321.800, 220.000],
    ["M9", 325.000, 212.000],
    ["M9", 325.000, 216.000],
    ["M9", 325.000, 220.000],
    ["M9", 328.200, 212.000],
    ["M9", 328.200, 216.000],
    ["M9", 328.200, 220.000],
    ["M9", 331.400, 212.000],
    ["M9", 331.400, 216.000],
    ["M9", 331.400, 220.000],
    ["M9", 368.600, 212.000],
    ["M9", 368.600, 216.000],
    ["M9", 368.600, 220.000],
    ["M9", 371.800, 212.000],
    ["M9", 371.800, 216.000],
    ["M9", 371.800, 220.000],
    ["M9", 375.000, 212.000],
    ["M9", 375.000, 216.000],
    ["M9", 375.000, 220.000],
    ["M9", 378.200, 212.000],
    ["M9", 378.200, 216.000],
    ["M9", 378.200, 220.000],
    ["M9", 381.400, 212.000],
    ["M9", 381.400, 216.000],
    ["M9", 381.400, 220.000],
    ["M9", 418.600, 212.000],
    ["M9", 418.600, 216.000],
    ["M9", 418.600, 220.000],
    ["M9", 421.800, 212.000],
    ["M9", 421.800, 216.000],
    ["M9", 421.800, 220.000],
    ["M9", 425.000, 212.000],
    ["M9", 425.000, 216.000],
    ["M9", 425.000, 220.000],
    ["M9", 428.200, 212.000],
    ["M9", 428.200, 216.000],
    ["M9", 428.200, 220.000],
    ["M9", 431.400, 212.000],
    ["M9", 431.400, 216.000],
    ["M9", 431.400, 220.000],
    ["M9", 468.600, 212.000],
    ["M9", 468.600, 216.000],
    ["M9", 468.600, 220.000],
    ["M9", 471.800, 212.000],
    ["M9", 471.800, 216.000],
    ["M9", 471.800, 220.000],
    ["M9", 475.000, 212.000],
    ["M9", 475.000, 216.000],
    ["M9", 475.000, 220.000],
    ["M9", 478.200, 212.000],
    ["M9", 478.200, 216.000],
    ["M9", 478.200, 220.000],
    ["M9", 481.400, 212.000],
    ["M9", 481.400, 216.000],
    ["M9", 481.400, 220.000],
]
sources.VSS = [
    ["M9", 43.600, 37.000],
    ["M9", 43.600, 41.000],
    ["M9", 43.600, 45.000],
    ["M9", 46.800, 37.000],
    ["M9", 46.800, 41.000],
    ["M9", 46.800, 45.000],
    ["M9", 50.000, 37.000],
    ["M9", 50.000, 41.000],
    ["M9", 50.000, 45.000],
    ["M9", 53.200, 37.000],
    ["M9", 53.200, 41.000],
    ["M9", 53.200, 45.000],
    ["M9", 56.400, 37.000],
    ["M9", 56.400, 41.000],
    ["M9", 56.400, 45.000],
    ["M9", 93.600, 37.000],
    ["M9", 93.600, 41.000],
    ["M9", 93.600, 45.000],
    ["M9", 96.800, 37.000],
    ["M9", 96.800, 41.000],
    ["M9", 96.800, 45.000],
    ["M9", 100.000, 37.000],
    ["M9", 100.000, 41.000],
    ["M9", 100.000, 45.000],
    ["M9", 103.200, 37.000],
    ["M9", 103.200, 41.000],
    ["M9", 103.200, 45.000],
    ["M9", 106.400, 37.000],
    ["M9", 106.400, 41.000],
    ["M9", 106.400, 45.000],
    ["M9", 143.600, 37.000],
    ["M9", 143.600, 41.000],
    ["M9", 143.600, 45.000],
    ["M9", 146.800, 37.000],
    ["M9", 146.800, 41.000],
    ["M9", 146.800, 45.000],
    ["M9", 150.000, 37.000],
    ["M9", 150.000, 41.000],
    ["M9", 150.000, 45.000],
    ["M9", 153.200, 37.000],
    ["M9", 153.200, 41.000],
    ["M9", 153.200, 45.000],
    ["M9", 156.400, 37.000],
    ["M9", 156.400, 41.000],
    ["M9", 156.400, 45.000],
    ["M9", 193.600, 37.000],
    ["M9", 193.600, 41.000],
    ["M9", 193.600, 45.000],
    ["M9", 196.800, 37.000],
    ["M9", 196.800, 41.000],
    ["M9", 196.800, 45.000],
    ["M9", 200.000, 37.000],
    ["M9", 200.000, 41.000],
    ["M9", 200.000, 45.000],
    ["M9", 203.200, 37.000],
    ["M9", 203.200, 41.000],
    ["M9", 203.200, 45.000],
    ["M9", 206.400, 37.000],
    ["M9", 206.400, 41.000],
    ["M9", 206.400, 45.000],
    ["M9", 243.600, 37.000],
    ["M9", 243.600, 41.000],
    ["M9", 243.600, 45.000],
    ["M9", 246.800, 37.000],
    ["M9", 246.800, 41.000],
    ["M9", 246.800, 45.000],
    ["M9", 250.000, 37.000],
    ["M9", 250.000, 41.000],
    ["M9", 250.000, 45.000],
    ["M9", 253.200, 37.000],
    ["M9", 253.200, 41.000],
    ["M9", 253.200, 45.000],
    ["M9", 256.400, 37.000],
    ["M9", 256.400, 41.000],
    ["M9", 256.400, 45.000],
    ["M9", 293.600, 37.000],
    ["M9", 293.600, 41.000],
    ["M9", 293.600, 45.000],
    ["M9", 296.800, 37.000],
    ["M9", 296.800, 41.000],
    ["M9", 296.800, 45.000],
    ["M9", 300.000, 37.000],
    ["M9", 300.000, 41.000],
    ["M9", 300.000, 45.000],
    ["M9", 303.200, 37.000],
    ["M9", 303.200, 41.000],
    ["M9", 303.200, 45.000],
    ["M9", 306.400, 37.000],
    ["M9", 306.400, 41.000],
    ["M9", 306.400, 45.000],
    ["M9", 343.600, 37.000],
    ["M9", 343.600, 41.000],
    ["M9", 343.600, 45.000],
    ["M9", 346.800, 37.000],
    ["M9", 346.800, 41.000],
    ["M9", 346.800, 45.000],
    ["M9", 350.000, 37.000],
    ["M9", 350.000, 41.000],
    ["M9", 350.000, 45.000],
    ["M9", 353.200, 37.000],
    ["M9", 353.200, 41.000],
    ["M9", 353.200, 45.000],
    ["M9", 356.400, 37.000],
    ["M9", 356.400, 41.000],
    ["M9", 356.400, 45.000],
    ["M9", 393.600, 37.000],
    ["M9", 393.600, 41.000],
    ["M9", 393.600, 45.000],
    ["M9", 396.800, 37.000],
    ["M9", 396.800, 41.000],
    ["M9", 396.800, 45.000],
    ["M9", 400.000, 37.000],
    ["M9", 400.000, 41.000],
    ["M9", 400.000, 45.000],
    ["M9", 403.200, 37.000],
    ["M9", 403.200, 41.000],
    ["M9", 403.200, 45.000],
    ["M9", 406.400, 37.000],
    ["M9", 406.400, 41.000],
    ["M9", 406.400, 45.000],
    ["M9", 443.600, 37.000],
    ["M9", 443.600, 41.000],
    ["M9", 443.600, 45.000],
    ["M9", 446.800, 37.000],
    ["M9", 446.800, 41.000],
    ["M9", 446.800, 45.000],
    ["M9", 450.000, 37.000],
    ["M9", 450.000, 41.000],
    ["M9", 450.000, 45.000],
    ["M9", 453.200, 37.000],
    ["M9", 453.200, 41.000],
    ["M9", 453.200, 45.000],
    ["M9", 456.400, 37.000],
    ["M9", 456.400, 41.000],
    ["M9", 456.400, 45.000],
    ["M9", 43.600, 87.000],
    ["M9", 43.600, 91.000],
    ["M9", 43.600, 95.000],
    ["M9", 46.800, 87.000],
    ["M9", 46.800, 91.000],
    ["M9", 46.800, 95.000],
    ["M9", 50.000, 87.000],
    ["M9", 50.000, 91.000],
    ["M9", 50.000, 95.000],
    ["M9", 53.200, 87.000],
    ["M9", 53.200, 91.000],
    ["M9", 53.200, 95.000],
    ["M9", 56.400, 87.000],
    ["M9", 56.400, 91.000],
    ["M9", 56.400, 95.000],
    ["M9", 93.600, 87.000],
    ["M9", 93.600, 91.000],
    ["M9", 93.600, 95.000],
    ["M9", 96.800, 87.000],
    ["M9", 96.800, 91.000],
    ["M9", 96.800, 95.000],
    ["M9", 100.000, 87.000],
    ["M9", 100.000, 91.000],
    ["M9", 100.000, 95.000],
    ["M9", 103.200, 87.000],
    ["M9", 103.200, 91.000],
    ["M9", 103.200, 95.000],
    ["M9", 106.400, 87.000],
    ["M9", 106.400, 91.000],
    ["M9", 106.400, 95.000],
    ["M9", 143.600, 87.000],
    ["M9", 143.600, 91.000],
    ["M9", 143.600, 95.000],
    ["M9", 146.800, 87.000],
    ["M9", 146.800, 91.000],
    ["M9", 146.800, 95.000],
    ["M9", 150.000, 87.000],
    ["M9", 150.000, 91.000],
    ["M9", 150.000, 95.000],
    ["M9", 153.200, 87.000],
    ["M9", 153.200, 91.000],
    ["M9", 153.200, 95.000],
    ["M9", 156.400, 87.000],
    ["M9", 156.400, 91.000],
    ["M9", 156.400, 95.000],
    ["M9", 193.600, 87.000],
    ["M9", 193.600, 91.000],
    ["M9", 193.600, 95.000],
    ["M9", 196.800, 87.000],
    ["M9", 196.800, 91.000],
    ["M9", 196.800, 95.000],
    ["M9", 200.000, 87.000],
    ["M9", 200.000, 91.000],
    ["M9", 200.000, 95.000],
    ["M9", 203.200, 87.000],
    ["M9", 203.200, 91.000],
    ["M9", 203.200, 95.000],
    ["M9", 206.400, 87.000],
    ["M9", 206.400, 91.000],
    ["M9", 206.400, 95.000],
    ["M9", 243.600, 87.000],
    ["M9", 243.600, 91.000],
    ["M9", 243.600, 95.000],
    ["M9", 246.800, 87.000],
    ["M9", 246.800, 91.000],
    ["M9", 246.800, 95.000],
    ["M9", 250.000, 87.000],
    ["M9", 250.000, 91.000],
    ["M9", 250.000, 95.000],
    ["M9", 253.200, 87.000],
    ["M9", 253.200, 91.000],
    ["M9", 253.200, 95.000],
    ["M9", 256.400, 87.000],
    ["M9", 256.400, 91.000],
    ["M9", 256.400, 95.000],
    ["M9", 293.600, 87.000],
    ["M9", 293.600, 91.000],
    ["M9", 293.600, 95.000],
    ["M9", 296.800, 87.000],
    ["M9", 296.800, 91.000],
    ["M9", 296.800, 95.000],
    ["M9", 300.000, 87.000],
    ["M9", 300.000, 91.000],
    ["M9", 300.000, 95.000],
    ["M9", 303.200, 87.000],
    ["M9", 303.200, 91.000],
    ["M9", 303.200, 95.000],
    ["M9", 306.400, 87.000],
    ["M9", 306.400, 91.000],
    ["M9", 306.400, 95.000],
    ["M9", 343.600, 87.000],
    ["M9", 343.600, 91.000],
    ["M9", 343.600, 95.000],
    ["M9", 346.800, 87.000],
    ["M9", 346.800, 91.000],
    ["M9", 346.800, 95.000],
    ["M9", 350.000, 87.000],
    ["M9", 350.000, 91.000],
    ["M9", 350.000, 95.000],
    ["M9", 353.200, 87.000],
    ["M9", 353.200, 91.000],
    ["M9", 353.200, 95.000],
    ["M9", 356.400, 87.000],
    ["M9", 356.400, 91.000],
    ["M9", 356.400, 95.000],
    ["M9", 393.600, 87.000],
    ["M9", 393.600, 91.000],
    ["M9", 393.600, 95.000],
    ["M9", 396.800, 87.000],
    ["M9", 396.800, 91.000],
    ["M9", 396.800, 95.000],
    ["M9", 400.000, 87.000],
    ["M9", 400.000, 91.000],
    ["M9", 400.000, 95.000],
    ["M9", 403.200, 87.000],
    ["M9", 403.200, 91.000],
    ["M9", 403.200, 95.000],
    ["M9", 406.400, 87.000],
    ["M9", 406.400, 91.000],
    ["M9", 406.400, 95.000],
    ["M9", 443.600, 87.000],
    ["M9", 443.600, 91.000],
    ["M9", 443.600, 95.000],
    ["M9", 446.800, 87.000],
    ["M9", 446.800, 91.000],
    ["M9", 446.800, 95.000],
    ["M9", 450.000, 87.000],
    ["M9", 450.000, 91.000],
    ["M9", 450.000, 95.000],
    ["M9", 453.200, 87.000],
    ["M9", 453.200, 91.000],
    ["M9", 453.200, 95.000],
    ["M9", 456.400, 87.000],
    ["M9", 456.400, 91.000],
    ["M9", 456.400, 95.000],
    ["M9", 43.600, 137.000],
    ["M9", 43.600, 141.000],
    ["M9", 43.600, 145.000],
    ["M9", 46.800, 137.000],
    ["M9", 46.800, 141.000],
    ["M9", 46.800, 145.000],
    ["M9", 50.000, 137.000],
    ["M9", 50.000, 141.000],
    ["M9", 50.000, 145.000],
    ["M9", 53.200, 137.000],
    ["M9", 53.200, 141.000],
    ["M9", 53.200, 145.000],
    ["M9", 56.400, 137.000],
    ["M9", 56.400, 141.000],
    ["M9", 56.400, 145.000],
    ["M9", 93.600, 137.000],
    ["M9", 93.600, 141.000],
    ["M9", 93.600, 145.000],
    ["M9", 96.800, 137.000],
    ["M9", 96.800, 141.000],
    ["M9", 96.800, 145.000],
    ["M9", 100.000, 137.000],
    ["M9", 100.000, 141.000],
    ["M9", 100.000, 145.000],
    ["M9", 103.200, 137.000],
    ["M9", 103.200, 141.000],
    ["M9", 103.200, 145.000],
    ["M9", 106.400, 137.000],
    ["M9", 106.400, 141.000],
    ["M9", 106.400, 145.000],
    ["M9", 143.600, 137.000],
    ["M9", 143.600, 141.000],
    ["M9", 143.600, 145.000],
    ["M9", 146.800, 137.000],
    ["M9", 146.800, 141.000],
    ["M9", 146.800, 145.000],
    ["M9", 150.000, 137.000],
    ["M9", 150.000, 141.000],
    ["M9", 150.000, 145.000],
    ["M9", 153.200, 137.000],
    ["M9", 153.200, 141.000],
    ["M9", 153.200, 145.000],
    ["M9", 156.400, 137.000],
    ["M9", 156.400, 141.000],
    ["M9", 156.400, 145.000],
    ["M9", 193.600, 137.000],
    ["M9", 193.600, 141.000],
    ["M9", 193.600, 145.000],
    ["M9", 196.800, 137.000],
    ["M9", 196.800, 141.000],
    ["M9", 196.800, 145.000],
    ["M9", 200.000, 137.000],
    ["M9", 200.000, 141.000],
    ["M9", 200.000, 145.000],
    ["M9", 203.200, 137.000],
    ["M9", 203.200, 141.000],
    ["M9", 203.200, 145.000],
    ["M9", 206.400, 137.000],
    ["M9", 206.400, 141.000],
    ["M9", 206.400, 145.000],
    ["M9", 243.600, 137.000],
    ["M9", 243.600, 141.000],
    ["M9", 243.600, 145.000],
    ["M9", 246.800, 137.000],
    ["M9", 246.800, 141.000],
    ["M9", 246.800, 145.000],
    ["M9", 250.000, 137.000],
    ["M9", 250.000, 141.000],
    ["M9", 250.000, 145.000],
    ["M9", 253.200, 137.000],
    ["M9", 253.200, 141.000],
    ["M9", 253.200, 145.000],
    ["M9", 256.400, 137.000],
    ["M9", 256.400, 141.000],
    ["M9", 256.400, 145.000],
    ["M9", 293.600, 137.000],
    ["M9", 293.600, 141.000],
    ["M9", 293.600, 145.000],
    ["M9", 296.800, 137.000],
    ["M9", 296.800, 141.000],
    ["M9", 296.800, 145.000],
    ["M9", 300.000, 137.000],
    ["M9", 300.000, 141.000],
    ["M9", 300.000, 145.000],
    ["M9", 303.200, 137.000],
    ["M9", 303.200, 141.000],
    ["M9", 303.200, 145.000],
    ["M9", 306.400, 137.000],
    ["M9", 306.400, 141.000],
    ["M9", 306.400, 145.000],
    ["M9", 343.600, 137.000],
    ["M9", 343.600, 141.000],
    ["M9", 343.600, 145.000],
    ["M9", 346.800, 137.000],
    ["M9", 346.800, 141.000],
    ["M9", 346.800, 145.000],
    ["M9", 350.000, 137.000],
    ["M9", 350.000, 141.000],
    ["M9", 350.000, 145.000],
    ["M9", 353.200, 137.000],
    ["M9", 353.200, 141.000],
    ["M9", 353.200, 145.000],
    ["M9", 356.400, 137.000],
    ["M9", 356.400, 141.000],
    ["M9", 356.400, 145.000],
    ["M9", 393.600, 137.000],
    ["M9", 393.600, 141.000],
    ["M9", 393.600, 145.000],
    ["M9", 396.800, 137.000],
    ["M9", 396.800, 141.000],
    ["M9", 396.800, 145.000],
    ["M9", 400.000, 137.000],
    ["M9", 400.000, 141.000],
    ["M9", 400.000, 145.000],
    ["M9", 403.200, 137.000],
    ["M9", 403.200, 141.000],
    ["M9", 403.200, 145.000],
    ["M9", 406.400, 137.000],
    ["M9", 406.400, 141.000],
    ["M9", 406.400, 145.000],
    ["M9", 443.600, 137.000],
    ["M9", 443.600, 141.000],
    ["M9", 443.600, 145.000],
    ["M9", 446.800, 137.000],
    ["M9", 446.800, 141.000],
    ["M9", 446.800, 145.000],
    ["M9", 450.000, 137.000],
    ["M9", 450.000, 141.000],
    ["M9", 450.000, 145.000],
    ["M9", 453.200, 137.000],
    ["M9", 453.200, 141.000],
    ["M9", 453.200, 145.000],
    ["M9", 456.400, 137.000],
    ["M9", 456.400, 141.000],
    ["M9", 456.400, 145.000],
    ["M9", 43.600, 187.000],
    ["M9", 43.600, 191.000],
    ["M9", 43.600, 195.000],
    ["M9", 46.800, 187.000],
    ["M9", 46.800, 191.000],
    ["M9", 46.800, 195.000],
    ["M9", 50.000, 187.000],
    ["M9", 50.000, 191.000],
    ["M9", 50.000, 195.000],
    ["M9", 53.200, 187.000],
    ["M9", 53.200, 191.000],
    ["M9", 53.200, 195.000],
    ["M9", 56.400, 187.000],
    ["M9", 56.400, 191.000],
    ["M9", 56.400, 195.000],
    ["M9", 93.600, 187.000],
    ["M9", 93.600, 191.000],
    ["M9", 93.600, 195.000],
    ["M9", 96.800, 187.000],
    ["M9", 96.800, 191.000],
    ["M9", 96.800, 195.000],
    ["M9", 100.000, 187.000],
    ["M9", 100.000, 191.000],
    ["M9", 100.000, 195.000],
    ["M9", 103.200, 187.000],
    ["M9", 103.200, 191.000],
    ["M9", 103.200, 195.000],
    ["M9", 106.400, 187.000],
    ["M9", 106.400, 191.000],
    ["M9", 106.400, 195.000],
    ["M9", 143.600, 187.000],
    ["M9", 143.600, 191.000],
    ["M9", 143.600, 195.000],
    ["M9", 146.800, 187.000],
    ["M9", 146.800, 191.000],
    ["M9", 146.800, 195.000],
    ["M9", 150.000, 187.000],
    ["M9", 150.000, 191.000],
    ["M9", 150.000, 195.000],
    ["M9", 153.200, 187.000],
    ["M9", 153.200, 191.000],
    ["M9", 153.200, 195.000],
    ["M9", 156.400, 187.000],
    ["M9", 156.400, 191.000],
    ["M9", 156.400, 195.000],
    ["M9", 193.600, 187.000],
    ["M9", 193.600, 191.000],
    ["M9", 193.600, 195.000],
    ["M9", 196.800, 187.000],
    ["M9", 196.800, 191.000],
    ["M9", 196.800, 195.000],
    ["M9", 200.000, 187.000],
    ["M9", 200.000, 191.000],
    ["M9", 200.000, 195.000],
    ["M9", 203.200, 187.000],
    ["M9", 203.200, 191.000],
    ["M9", 203.200, 195.000],
    ["M9", 206.400, 187.000],
    ["M9", 206.400, 191.000],
    ["M9", 206.400, 195.000],
    ["M9", 243.600, 187.000],
    ["M9", 243.600, 191.000],
    ["M9", 243.600, 195.000],
    ["M9", 246.800, 187.000],
    ["M9", 246.800, 191.000],
    ["M9", 246.800, 195.000],
    ["M9", 250.000, 187.000],
    ["M9", 250.000, 191.000],
    ["M9", 250.000, 195.000],
    ["M9", 253.200, 187.000],
    ["M9", 253.200, 191.000],
    ["M9", 253.200, 195.000],
    ["M9", 256.400, 187.000],
    ["M9", 256.400, 191.000],
    ["M9", 256.400, 195.000],
    ["M9", 293.600, 187.000],
    ["M9", 293.600, 191.000],
    ["M9", 293.600, 195.000],
    ["M9", 296.800, 187.000],
    ["M9", 296.800, 191.000],
    ["M9", 296.800, 195.000],
    ["M9", 300.000, 187.000],
    ["M9", 300.000, 191.000],
    ["M9", 300.000, 195.000],
    ["M9", 303.200, 187.000],
    ["M9", 303.200, 191.000],
    ["M9", 303.200, 195.000],
    ["M9", 306.400, 187.000],
    ["M9", 306.400, 191.000],
    ["M9", 306.400, 195.000],
    ["M9", 343.600, 187.000],
    ["M9", 343.600, 191.000],
    ["M9", 343.600, 195.000],
    ["M9", 346.800, 187.000],
    ["M9", 346.800, 191.000],
    ["M9", 346.800, 195.000],
    ["M9", 350.000, 187.000],
    ["M9", 350.000, 191.000],
    ["M9", 350.000, 195.000],
    ["M9", 353.200, 187.000],
    ["M9", 353.200, 191.000],
    ["M9", 353.200, 195.000],
    ["M9", 356.400, 187.000],
    ["M9", 356.400, 191.000],
    ["M9", 356.400, 195.000],
    ["M9", 393.600, 187.000],
    ["M9", 393.600, 191.000],
    ["M9", 393.600, 195.000],
    ["M9", 396.800, 187.000],
    ["M9", 396.800, 191.000],
    ["M9", 396.800, 195.000],
    ["M9", 400.000, 187.000],
    ["M9", 400.000, 191.000],
    ["M9", 400.000, 195.000],
    ["M9", 403.200, 187.000],
    ["M9", 403.200, 191.000],
    ["M9", 403.200, 195.000],
    ["M9", 406.400, 187.000],
    ["M9", 406.400, 191.000],
    ["M9", 406.400, 195.000],
    ["M9", 443.600, 187.000],
    ["M9", 443.600, 191.000],
    ["M9", 443.600, 195.000],
    ["M9", 446.800, 187.000],
    ["M9", 446.800, 191.000],
    ["M9", 446.800, 195.000],
    ["M9", 450.000, 187.000],
    ["M9", 450.000, 191.000],
    ["M9", 450.000, 195.000],
    ["M9", 453.200, 187.000],
    ["M9", 453.200, 191.000],
    ["M9", 453.200, 195.000],
    ["M9", 456.400, 187.000],
    ["M9", 456.400, 191.000],
    ["M9", 456.400, 195.000],
]
