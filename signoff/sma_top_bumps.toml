# Bump feed points for the IR check, written by scripts/bump_sources.tcl from the top's
# power grid and the bump pattern in flow/settings_top.tcl
[power]
sources.VDD = [
  ["M9", 18.200, 10.850],
  ["M9", 18.200, 20.850],
  ["M9", 18.200, 30.850],
  ["M9", 7.400, 10.850],
  ["M9", 7.400, 20.850],
  ["M9", 7.400, 30.850],
  ["M9", 18.200, 106.850],
  ["M9", 18.200, 116.850],
  ["M9", 18.200, 126.850],
  ["M9", 7.400, 106.850],
  ["M9", 7.400, 116.850],
  ["M9", 7.400, 126.850],
  ["M9", 61.400, 58.850],
  ["M9", 61.400, 68.850],
  ["M9", 61.400, 78.850],
  ["M9", 50.600, 58.850],
  ["M9", 50.600, 68.850],
  ["M9", 50.600, 78.850],
  ["M9", 39.800, 58.850],
  ["M9", 39.800, 68.850],
  ["M9", 39.800, 78.850],
  ["M9", 93.800, 10.850],
  ["M9", 93.800, 20.850],
  ["M9", 93.800, 30.850],
  ["M9", 83.000, 10.850],
  ["M9", 83.000, 20.850],
  ["M9", 83.000, 30.850],
  ["M9", 93.800, 106.850],
  ["M9", 93.800, 116.850],
  ["M9", 93.800, 126.850],
  ["M9", 83.000, 106.850],
  ["M9", 83.000, 116.850],
  ["M9", 83.000, 126.850],
  ["M9", 137.000, 58.850],
  ["M9", 137.000, 68.850],
  ["M9", 137.000, 78.850],
  ["M9", 126.200, 58.850],
  ["M9", 126.200, 68.850],
  ["M9", 126.200, 78.850],
  ["M9", 180.200, 10.850],
  ["M9", 180.200, 20.850],
  ["M9", 180.200, 30.850],
  ["M9", 169.400, 10.850],
  ["M9", 169.400, 20.850],
  ["M9", 169.400, 30.850],
  ["M9", 180.200, 106.850],
  ["M9", 180.200, 116.850],
  ["M9", 180.200, 126.850],
  ["M9", 169.400, 106.850],
  ["M9", 169.400, 116.850],
  ["M9", 169.400, 126.850],
  ["M9", 212.600, 58.850],
  ["M9", 212.600, 68.850],
  ["M9", 212.600, 78.850],
  ["M9", 201.800, 58.850],
  ["M9", 201.800, 68.850],
  ["M9", 201.800, 78.850],
  ["M9", 255.800, 10.850],
  ["M9", 255.800, 20.850],
  ["M9", 255.800, 30.850],
  ["M9", 245.000, 10.850],
  ["M9", 245.000, 20.850],
  ["M9", 245.000, 30.850],
  ["M9", 255.800, 106.850],
  ["M9", 255.800, 116.850],
  ["M9", 255.800, 126.850],
  ["M9", 245.000, 106.850],
  ["M9", 245.000, 116.850],
  ["M9", 245.000, 126.850],
  ["M9", 299.000, 58.850],
  ["M9", 299.000, 68.850],
  ["M9", 299.000, 78.850],
  ["M9", 288.200, 58.850],
  ["M9", 288.200, 68.850],
  ["M9", 288.200, 78.850],
  ["M9", 331.400, 10.850],
  ["M9", 331.400, 20.850],
  ["M9", 331.400, 30.850],
  ["M9", 320.600, 10.850],
  ["M9", 320.600, 20.850],
  ["M9", 320.600, 30.850],
  ["M9", 331.400, 106.850],
  ["M9", 331.400, 116.850],
  ["M9", 331.400, 126.850],
  ["M9", 320.600, 106.850],
  ["M9", 320.600, 116.850],
  ["M9", 320.600, 126.850],
  ["M9", 374.600, 58.850],
  ["M9", 374.600, 68.850],
  ["M9", 374.600, 78.850],
  ["M9", 363.800, 58.850],
  ["M9", 363.800, 68.850],
  ["M9", 363.800, 78.850],
  ["M9", 417.800, 10.850],
  ["M9", 417.800, 20.850],
  ["M9", 417.800, 30.850],
  ["M9", 407.000, 10.850],
  ["M9", 407.000, 20.850],
  ["M9", 407.000, 30.850],
  ["M9", 417.800, 106.850],
  ["M9", 417.800, 116.850],
  ["M9", 417.800, 126.850],
  ["M9", 407.000, 106.850],
  ["M9", 407.000, 116.850],
  ["M9", 407.000, 126.850],
  ["M9", 461.000, 58.850],
  ["M9", 461.000, 68.850],
  ["M9", 461.000, 78.850],
  ["M9", 450.200, 58.850],
  ["M9", 450.200, 68.850],
  ["M9", 450.200, 78.850],
  ["M9", 439.400, 58.850],
  ["M9", 439.400, 68.850],
  ["M9", 439.400, 78.850],
  ["M9", 493.400, 10.850],
  ["M9", 493.400, 20.850],
  ["M9", 493.400, 30.850],
  ["M9", 482.600, 10.850],
  ["M9", 482.600, 20.850],
  ["M9", 482.600, 30.850],
  ["M9", 493.400, 106.850],
  ["M9", 493.400, 116.850],
  ["M9", 493.400, 126.850],
  ["M9", 482.600, 106.850],
  ["M9", 482.600, 116.850],
  ["M9", 482.600, 126.850],
  ["M9", 536.600, 58.850],
  ["M9", 536.600, 68.850],
  ["M9", 536.600, 78.850],
  ["M9", 525.800, 58.850],
  ["M9", 525.800, 68.850],
  ["M9", 525.800, 78.850],
  ["M9", 579.800, 10.850],
  ["M9", 579.800, 20.850],
  ["M9", 579.800, 30.850],
  ["M9", 569.000, 10.850],
  ["M9", 569.000, 20.850],
  ["M9", 569.000, 30.850],
  ["M9", 558.200, 10.850],
  ["M9", 558.200, 20.850],
  ["M9", 558.200, 30.850],
  ["M9", 579.800, 106.850],
  ["M9", 579.800, 116.850],
  ["M9", 579.800, 126.850],
  ["M9", 569.000, 106.850],
  ["M9", 569.000, 116.850],
  ["M9", 569.000, 126.850],
  ["M9", 558.200, 106.850],
  ["M9", 558.200, 116.850],
  ["M9", 558.200, 126.850],
  ["M9", 612.200, 58.850],
  ["M9", 612.200, 68.850],
  ["M9", 612.200, 78.850],
  ["M9", 601.400, 58.850],
  ["M9", 601.400, 68.850],
  ["M9", 601.400, 78.850]
]
sources.VSS = [
  ["M9", 23.600, 58.850],
  ["M9", 23.600, 68.850],
  ["M9", 23.600, 78.850],
  ["M9", 12.800, 58.850],
  ["M9", 12.800, 68.850],
  ["M9", 12.800, 78.850],
  ["M9", 2.000, 58.850],
  ["M9", 2.000, 68.850],
  ["M9", 2.000, 78.850],
  ["M9", 56.000, 10.850],
  ["M9", 56.000, 20.850],
  ["M9", 56.000, 30.850],
  ["M9", 45.200, 10.850],
  ["M9", 45.200, 20.850],
  ["M9", 45.200, 30.850],
  ["M9", 56.000, 106.850],
  ["M9", 56.000, 116.850],
  ["M9", 56.000, 126.850],
  ["M9", 45.200, 106.850],
  ["M9", 45.200, 116.850],
  ["M9", 45.200, 126.850],
  ["M9", 99.200, 58.850],
  ["M9", 99.200, 68.850],
  ["M9", 99.200, 78.850],
  ["M9", 88.400, 58.850],
  ["M9", 88.400, 68.850],
  ["M9", 88.400, 78.850],
  ["M9", 142.400, 10.850],
  ["M9", 142.400, 20.850],
  ["M9", 142.400, 30.850],
  ["M9", 131.600, 10.850],
  ["M9", 131.600, 20.850],
  ["M9", 131.600, 30.850],
  ["M9", 120.800, 10.850],
  ["M9", 120.800, 20.850],
  ["M9", 120.800, 30.850],
  ["M9", 142.400, 106.850],
  ["M9", 142.400, 116.850],
  ["M9", 142.400, 126.850],
  ["M9", 131.600, 106.850],
  ["M9", 131.600, 116.850],
  ["M9", 131.600, 126.850],
  ["M9", 120.800, 106.850],
  ["M9", 120.800, 116.850],
  ["M9", 120.800, 126.850],
  ["M9", 174.800, 58.850],
  ["M9", 174.800, 68.850],
  ["M9", 174.800, 78.850],
  ["M9", 164.000, 58.850],
  ["M9", 164.000, 68.850],
  ["M9", 164.000, 78.850],
  ["M9", 218.000, 10.850],
  ["M9", 218.000, 20.850],
  ["M9", 218.000, 30.850],
  ["M9", 207.200, 10.850],
  ["M9", 207.200, 20.850],
  ["M9", 207.200, 30.850],
  ["M9", 218.000, 106.850],
  ["M9", 218.000, 116.850],
  ["M9", 218.000, 126.850],
  ["M9", 207.200, 106.850],
  ["M9", 207.200, 116.850],
  ["M9", 207.200, 126.850],
  ["M9", 261.200, 58.850],
  ["M9", 261.200, 68.850],
  ["M9", 261.200, 78.850],
  ["M9", 250.400, 58.850],
  ["M9", 250.400, 68.850],
  ["M9", 250.400, 78.850],
  ["M9", 239.600, 58.850],
  ["M9", 239.600, 68.850],
  ["M9", 239.600, 78.850],
  ["M9", 293.600, 10.850],
  ["M9", 293.600, 20.850],
  ["M9", 293.600, 30.850],
  ["M9", 282.800, 10.850],
  ["M9", 282.800, 20.850],
  ["M9", 282.800, 30.850],
  ["M9", 293.600, 106.850],
  ["M9", 293.600, 116.850],
  ["M9", 293.600, 126.850],
  ["M9", 282.800, 106.850],
  ["M9", 282.800, 116.850],
  ["M9", 282.800, 126.850],
  ["M9", 336.800, 58.850],
  ["M9", 336.800, 68.850],
  ["M9", 336.800, 78.850],
  ["M9", 326.000, 58.850],
  ["M9", 326.000, 68.850],
  ["M9", 326.000, 78.850],
  ["M9", 380.000, 10.850],
  ["M9", 380.000, 20.850],
  ["M9", 380.000, 30.850],
  ["M9", 369.200, 10.850],
  ["M9", 369.200, 20.850],
  ["M9", 369.200, 30.850],
  ["M9", 358.400, 10.850],
  ["M9", 358.400, 20.850],
  ["M9", 358.400, 30.850],
  ["M9", 380.000, 106.850],
  ["M9", 380.000, 116.850],
  ["M9", 380.000, 126.850],
  ["M9", 369.200, 106.850],
  ["M9", 369.200, 116.850],
  ["M9", 369.200, 126.850],
  ["M9", 358.400, 106.850],
  ["M9", 358.400, 116.850],
  ["M9", 358.400, 126.850],
  ["M9", 412.400, 58.850],
  ["M9", 412.400, 68.850],
  ["M9", 412.400, 78.850],
  ["M9", 401.600, 58.850],
  ["M9", 401.600, 68.850],
  ["M9", 401.600, 78.850],
  ["M9", 455.600, 10.850],
  ["M9", 455.600, 20.850],
  ["M9", 455.600, 30.850],
  ["M9", 444.800, 10.850],
  ["M9", 444.800, 20.850],
  ["M9", 444.800, 30.850],
  ["M9", 455.600, 106.850],
  ["M9", 455.600, 116.850],
  ["M9", 455.600, 126.850],
  ["M9", 444.800, 106.850],
  ["M9", 444.800, 116.850],
  ["M9", 444.800, 126.850],
  ["M9", 498.800, 58.850],
  ["M9", 498.800, 68.850],
  ["M9", 498.800, 78.850],
  ["M9", 488.000, 58.850],
  ["M9", 488.000, 68.850],
  ["M9", 488.000, 78.850],
  ["M9", 477.200, 58.850],
  ["M9", 477.200, 68.850],
  ["M9", 477.200, 78.850],
  ["M9", 531.200, 10.850],
  ["M9", 531.200, 20.850],
  ["M9", 531.200, 30.850],
  ["M9", 520.400, 10.850],
  ["M9", 520.400, 20.850],
  ["M9", 520.400, 30.850],
  ["M9", 531.200, 106.850],
  ["M9", 531.200, 116.850],
  ["M9", 531.200, 126.850],
  ["M9", 520.400, 106.850],
  ["M9", 520.400, 116.850],
  ["M9", 520.400, 126.850],
  ["M9", 574.400, 58.850],
  ["M9", 574.400, 68.850],
  ["M9", 574.400, 78.850],
  ["M9", 563.600, 58.850],
  ["M9", 563.600, 68.850],
  ["M9", 563.600, 78.850],
  ["M9", 617.600, 10.850],
  ["M9", 617.600, 20.850],
  ["M9", 617.600, 30.850],
  ["M9", 606.800, 10.850],
  ["M9", 606.800, 20.850],
  ["M9", 606.800, 30.850],
  ["M9", 596.000, 10.850],
  ["M9", 596.000, 20.850],
  ["M9", 596.000, 30.850],
  ["M9", 617.600, 106.850],
  ["M9", 617.600, 116.850],
  ["M9", 617.600, 126.850],
  ["M9", 606.800, 106.850],
  ["M9", 606.800, 116.850],
  ["M9", 606.800, 126.850],
  ["M9", 596.000, 106.850],
  ["M9", 596.000, 116.850],
  ["M9", 596.000, 126.850]
]
