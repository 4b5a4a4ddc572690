# Bump feed points for the IR check, written by scripts/bump_sources.tcl from the top's
# power grid and the bump pattern in flow/settings_top.tcl
[power]
sources.VDD = [
  ["M9", 23.280, 10.850],
  ["M9", 23.280, 20.850],
  ["M9", 23.280, 30.850],
  ["M9", 17.200, 10.850],
  ["M9", 17.200, 20.850],
  ["M9", 17.200, 30.850],
  ["M9", 11.120, 10.850],
  ["M9", 11.120, 20.850],
  ["M9", 11.120, 30.850],
  ["M9", 5.040, 10.850],
  ["M9", 5.040, 20.850],
  ["M9", 5.040, 30.850],
  ["M9", 23.280, 106.850],
  ["M9", 23.280, 116.850],
  ["M9", 23.280, 126.850],
  ["M9", 17.200, 106.850],
  ["M9", 17.200, 116.850],
  ["M9", 17.200, 126.850],
  ["M9", 11.120, 106.850],
  ["M9", 11.120, 116.850],
  ["M9", 11.120, 126.850],
  ["M9", 5.040, 106.850],
  ["M9", 5.040, 116.850],
  ["M9", 5.040, 126.850],
  ["M9", 59.760, 58.850],
  ["M9", 59.760, 68.850],
  ["M9", 59.760, 78.850],
  ["M9", 53.680, 58.850],
  ["M9", 53.680, 68.850],
  ["M9", 53.680, 78.850],
  ["M9", 47.600, 58.850],
  ["M9", 47.600, 68.850],
  ["M9", 47.600, 78.850],
  ["M9", 41.520, 58.850],
  ["M9", 41.520, 68.850],
  ["M9", 41.520, 78.850],
  ["M9", 102.320, 10.850],
  ["M9", 102.320, 20.850],
  ["M9", 102.320, 30.850],
  ["M9", 96.240, 10.850],
  ["M9", 96.240, 20.850],
  ["M9", 96.240, 30.850],
  ["M9", 90.160, 10.850],
  ["M9", 90.160, 20.850],
  ["M9", 90.160, 30.850],
  ["M9", 84.080, 10.850],
  ["M9", 84.080, 20.850],
  ["M9", 84.080, 30.850],
  ["M9", 102.320, 106.850],
  ["M9", 102.320, 116.850],
  ["M9", 102.320, 126.850],
  ["M9", 96.240, 106.850],
  ["M9", 96.240, 116.850],
  ["M9", 96.240, 126.850],
  ["M9", 90.160, 106.850],
  ["M9", 90.160, 116.850],
  ["M9", 90.160, 126.850],
  ["M9", 84.080, 106.850],
  ["M9", 84.080, 116.850],
  ["M9", 84.080, 126.850],
  ["M9", 138.800, 58.850],
  ["M9", 138.800, 68.850],
  ["M9", 138.800, 78.850],
  ["M9", 132.720, 58.850],
  ["M9", 132.720, 68.850],
  ["M9", 132.720, 78.850],
  ["M9", 126.640, 58.850],
  ["M9", 126.640, 68.850],
  ["M9", 126.640, 78.850],
  ["M9", 120.560, 58.850],
  ["M9", 120.560, 68.850],
  ["M9", 120.560, 78.850],
  ["M9", 181.360, 10.850],
  ["M9", 181.360, 20.850],
  ["M9", 181.360, 30.850],
  ["M9", 175.280, 10.850],
  ["M9", 175.280, 20.850],
  ["M9", 175.280, 30.850],
  ["M9", 169.200, 10.850],
  ["M9", 169.200, 20.850],
  ["M9", 169.200, 30.850],
  ["M9", 163.120, 10.850],
  ["M9", 163.120, 20.850],
  ["M9", 163.120, 30.850],
  ["M9", 181.360, 106.850],
  ["M9", 181.360, 116.850],
  ["M9", 181.360, 126.850],
  ["M9", 175.280, 106.850],
  ["M9", 175.280, 116.850],
  ["M9", 175.280, 126.850],
  ["M9", 169.200, 106.850],
  ["M9", 169.200, 116.850],
  ["M9", 169.200, 126.850],
  ["M9", 163.120, 106.850],
  ["M9", 163.120, 116.850],
  ["M9", 163.120, 126.850],
  ["M9", 217.840, 58.850],
  ["M9", 217.840, 68.850],
  ["M9", 217.840, 78.850],
  ["M9", 211.760, 58.850],
  ["M9", 211.760, 68.850],
  ["M9", 211.760, 78.850],
  ["M9", 205.680, 58.850],
  ["M9", 205.680, 68.850],
  ["M9", 205.680, 78.850],
  ["M9", 199.600, 58.850],
  ["M9", 199.600, 68.850],
  ["M9", 199.600, 78.850],
  ["M9", 260.400, 10.850],
  ["M9", 260.400, 20.850],
  ["M9", 260.400, 30.850],
  ["M9", 254.320, 10.850],
  ["M9", 254.320, 20.850],
  ["M9", 254.320, 30.850],
  ["M9", 248.240, 10.850],
  ["M9", 248.240, 20.850],
  ["M9", 248.240, 30.850],
  ["M9", 242.160, 10.850],
  ["M9", 242.160, 20.850],
  ["M9", 242.160, 30.850],
  ["M9", 260.400, 106.850],
  ["M9", 260.400, 116.850],
  ["M9", 260.400, 126.850],
  ["M9", 254.320, 106.850],
  ["M9", 254.320, 116.850],
  ["M9", 254.320, 126.850],
  ["M9", 248.240, 106.850],
  ["M9", 248.240, 116.850],
  ["M9", 248.240, 126.850],
  ["M9", 242.160, 106.850],
  ["M9", 242.160, 116.850],
  ["M9", 242.160, 126.850],
  ["M9", 296.880, 58.850],
  ["M9", 296.880, 68.850],
  ["M9", 296.880, 78.850],
  ["M9", 290.800, 58.850],
  ["M9", 290.800, 68.850],
  ["M9", 290.800, 78.850],
  ["M9", 284.720, 58.850],
  ["M9", 284.720, 68.850],
  ["M9", 284.720, 78.850],
  ["M9", 278.640, 58.850],
  ["M9", 278.640, 68.850],
  ["M9", 278.640, 78.850],
  ["M9", 339.440, 10.850],
  ["M9", 339.440, 20.850],
  ["M9", 339.440, 30.850],
  ["M9", 333.360, 10.850],
  ["M9", 333.360, 20.850],
  ["M9", 333.360, 30.850],
  ["M9", 327.280, 10.850],
  ["M9", 327.280, 20.850],
  ["M9", 327.280, 30.850],
  ["M9", 321.200, 10.850],
  ["M9", 321.200, 20.850],
  ["M9", 321.200, 30.850],
  ["M9", 339.440, 106.850],
  ["M9", 339.440, 116.850],
  ["M9", 339.440, 126.850],
  ["M9", 333.360, 106.850],
  ["M9", 333.360, 116.850],
  ["M9", 333.360, 126.850],
  ["M9", 327.280, 106.850],
  ["M9", 327.280, 116.850],
  ["M9", 327.280, 126.850],
  ["M9", 321.200, 106.850],
  ["M9", 321.200, 116.850],
  ["M9", 321.200, 126.850],
  ["M9", 375.920, 58.850],
  ["M9", 375.920, 68.850],
  ["M9", 375.920, 78.850],
  ["M9", 369.840, 58.850],
  ["M9", 369.840, 68.850],
  ["M9", 369.840, 78.850],
  ["M9", 363.760, 58.850],
  ["M9", 363.760, 68.850],
  ["M9", 363.760, 78.850],
  ["M9", 357.680, 58.850],
  ["M9", 357.680, 68.850],
  ["M9", 357.680, 78.850],
  ["M9", 418.480, 10.850],
  ["M9", 418.480, 20.850],
  ["M9", 418.480, 30.850],
  ["M9", 412.400, 10.850],
  ["M9", 412.400, 20.850],
  ["M9", 412.400, 30.850],
  ["M9", 406.320, 10.850],
  ["M9", 406.320, 20.850],
  ["M9", 406.320, 30.850],
  ["M9", 400.240, 10.850],
  ["M9", 400.240, 20.850],
  ["M9", 400.240, 30.850],
  ["M9", 418.480, 106.850],
  ["M9", 418.480, 116.850],
  ["M9", 418.480, 126.850],
  ["M9", 412.400, 106.850],
  ["M9", 412.400, 116.850],
  ["M9", 412.400, 126.850],
  ["M9", 406.320, 106.850],
  ["M9", 406.320, 116.850],
  ["M9", 406.320, 126.850],
  ["M9", 400.240, 106.850],
  ["M9", 400.240, 116.850],
  ["M9", 400.240, 126.850],
  ["M9", 454.960, 58.850],
  ["M9", 454.960, 68.850],
  ["M9", 454.960, 78.850],
  ["M9", 448.880, 58.850],
  ["M9", 448.880, 68.850],
  ["M9", 448.880, 78.850],
  ["M9", 442.800, 58.850],
  ["M9", 442.800, 68.850],
  ["M9", 442.800, 78.850],
  ["M9", 497.520, 10.850],
  ["M9", 497.520, 20.850],
  ["M9", 497.520, 30.850],
  ["M9", 491.440, 10.850],
  ["M9", 491.440, 20.850],
  ["M9", 491.440, 30.850],
  ["M9", 485.360, 10.850],
  ["M9", 485.360, 20.850],
  ["M9", 485.360, 30.850],
  ["M9", 479.280, 10.850],
  ["M9", 479.280, 20.850],
  ["M9", 479.280, 30.850],
  ["M9", 497.520, 106.850],
  ["M9", 497.520, 116.850],
  ["M9", 497.520, 126.850],
  ["M9", 491.440, 106.850],
  ["M9", 491.440, 116.850],
  ["M9", 491.440, 126.850],
  ["M9", 485.360, 106.850],
  ["M9", 485.360, 116.850],
  ["M9", 485.360, 126.850],
  ["M9", 479.280, 106.850],
  ["M9", 479.280, 116.850],
  ["M9", 479.280, 126.850],
  ["M9", 540.080, 58.850],
  ["M9", 540.080, 68.850],
  ["M9", 540.080, 78.850],
  ["M9", 534.000, 58.850],
  ["M9", 534.000, 68.850],
  ["M9", 534.000, 78.850],
  ["M9", 527.920, 58.850],
  ["M9", 527.920, 68.850],
  ["M9", 527.920, 78.850],
  ["M9", 521.840, 58.850],
  ["M9", 521.840, 68.850],
  ["M9", 521.840, 78.850],
  ["M9", 576.560, 10.850],
  ["M9", 576.560, 20.850],
  ["M9", 576.560, 30.850],
  ["M9", 570.480, 10.850],
  ["M9", 570.480, 20.850],
  ["M9", 570.480, 30.850],
  ["M9", 564.400, 10.850],
  ["M9", 564.400, 20.850],
  ["M9", 564.400, 30.850],
  ["M9", 558.320, 10.850],
  ["M9", 558.320, 20.850],
  ["M9", 558.320, 30.850],
  ["M9", 576.560, 106.850],
  ["M9", 576.560, 116.850],
  ["M9", 576.560, 126.850],
  ["M9", 570.480, 106.850],
  ["M9", 570.480, 116.850],
  ["M9", 570.480, 126.850],
  ["M9", 564.400, 106.850],
  ["M9", 564.400, 116.850],
  ["M9", 564.400, 126.850],
  ["M9", 558.320, 106.850],
  ["M9", 558.320, 116.850],
  ["M9", 558.320, 126.850],
  ["M9", 613.040, 58.850],
  ["M9", 613.040, 68.850],
  ["M9", 613.040, 78.850],
  ["M9", 606.960, 58.850],
  ["M9", 606.960, 68.850],
  ["M9", 606.960, 78.850],
  ["M9", 600.880, 58.850],
  ["M9", 600.880, 68.850],
  ["M9", 600.880, 78.850]
]
sources.VSS = [
  ["M9", 20.240, 58.850],
  ["M9", 20.240, 68.850],
  ["M9", 20.240, 78.850],
  ["M9", 14.160, 58.850],
  ["M9", 14.160, 68.850],
  ["M9", 14.160, 78.850],
  ["M9", 8.080, 58.850],
  ["M9", 8.080, 68.850],
  ["M9", 8.080, 78.850],
  ["M9", 2.000, 58.850],
  ["M9", 2.000, 68.850],
  ["M9", 2.000, 78.850],
  ["M9", 62.800, 10.850],
  ["M9", 62.800, 20.850],
  ["M9", 62.800, 30.850],
  ["M9", 56.720, 10.850],
  ["M9", 56.720, 20.850],
  ["M9", 56.720, 30.850],
  ["M9", 50.640, 10.850],
  ["M9", 50.640, 20.850],
  ["M9", 50.640, 30.850],
  ["M9", 44.560, 10.850],
  ["M9", 44.560, 20.850],
  ["M9", 44.560, 30.850],
  ["M9", 62.800, 106.850],
  ["M9", 62.800, 116.850],
  ["M9", 62.800, 126.850],
  ["M9", 56.720, 106.850],
  ["M9", 56.720, 116.850],
  ["M9", 56.720, 126.850],
  ["M9", 50.640, 106.850],
  ["M9", 50.640, 116.850],
  ["M9", 50.640, 126.850],
  ["M9", 44.560, 106.850],
  ["M9", 44.560, 116.850],
  ["M9", 44.560, 126.850],
  ["M9", 99.280, 58.850],
  ["M9", 99.280, 68.850],
  ["M9", 99.280, 78.850],
  ["M9", 93.200, 58.850],
  ["M9", 93.200, 68.850],
  ["M9", 93.200, 78.850],
  ["M9", 87.120, 58.850],
  ["M9", 87.120, 68.850],
  ["M9", 87.120, 78.850],
  ["M9", 81.040, 58.850],
  ["M9", 81.040, 68.850],
  ["M9", 81.040, 78.850],
  ["M9", 141.840, 10.850],
  ["M9", 141.840, 20.850],
  ["M9", 141.840, 30.850],
  ["M9", 135.760, 10.850],
  ["M9", 135.760, 20.850],
  ["M9", 135.760, 30.850],
  ["M9", 129.680, 10.850],
  ["M9", 129.680, 20.850],
  ["M9", 129.680, 30.850],
  ["M9", 123.600, 10.850],
  ["M9", 123.600, 20.850],
  ["M9", 123.600, 30.850],
  ["M9", 141.840, 106.850],
  ["M9", 141.840, 116.850],
  ["M9", 141.840, 126.850],
  ["M9", 135.760, 106.850],
  ["M9", 135.760, 116.850],
  ["M9", 135.760, 126.850],
  ["M9", 129.680, 106.850],
  ["M9", 129.680, 116.850],
  ["M9", 129.680, 126.850],
  ["M9", 123.600, 106.850],
  ["M9", 123.600, 116.850],
  ["M9", 123.600, 126.850],
  ["M9", 178.320, 58.850],
  ["M9", 178.320, 68.850],
  ["M9", 178.320, 78.850],
  ["M9", 172.240, 58.850],
  ["M9", 172.240, 68.850],
  ["M9", 172.240, 78.850],
  ["M9", 166.160, 58.850],
  ["M9", 166.160, 68.850],
  ["M9", 166.160, 78.850],
  ["M9", 160.080, 58.850],
  ["M9", 160.080, 68.850],
  ["M9", 160.080, 78.850],
  ["M9", 220.880, 10.850],
  ["M9", 220.880, 20.850],
  ["M9", 220.880, 30.850],
  ["M9", 214.800, 10.850],
  ["M9", 214.800, 20.850],
  ["M9", 214.800, 30.850],
  ["M9", 208.720, 10.850],
  ["M9", 208.720, 20.850],
  ["M9", 208.720, 30.850],
  ["M9", 202.640, 10.850],
  ["M9", 202.640, 20.850],
  ["M9", 202.640, 30.850],
  ["M9", 220.880, 106.850],
  ["M9", 220.880, 116.850],
  ["M9", 220.880, 126.850],
  ["M9", 214.800, 106.850],
  ["M9", 214.800, 116.850],
  ["M9", 214.800, 126.850],
  ["M9", 208.720, 106.850],
  ["M9", 208.720, 116.850],
  ["M9", 208.720, 126.850],
  ["M9", 202.640, 106.850],
  ["M9", 202.640, 116.850],
  ["M9", 202.640, 126.850],
  ["M9", 257.360, 58.850],
  ["M9", 257.360, 68.850],
  ["M9", 257.360, 78.850],
  ["M9", 251.280, 58.850],
  ["M9", 251.280, 68.850],
  ["M9", 251.280, 78.850],
  ["M9", 245.200, 58.850],
  ["M9", 245.200, 68.850],
  ["M9", 245.200, 78.850],
  ["M9", 239.120, 58.850],
  ["M9", 239.120, 68.850],
  ["M9", 239.120, 78.850],
  ["M9", 299.920, 10.850],
  ["M9", 299.920, 20.850],
  ["M9", 299.920, 30.850],
  ["M9", 293.840, 10.850],
  ["M9", 293.840, 20.850],
  ["M9", 293.840, 30.850],
  ["M9", 287.760, 10.850],
  ["M9", 287.760, 20.850],
  ["M9", 287.760, 30.850],
  ["M9", 281.680, 10.850],
  ["M9", 281.680, 20.850],
  ["M9", 281.680, 30.850],
  ["M9", 299.920, 106.850],
  ["M9", 299.920, 116.850],
  ["M9", 299.920, 126.850],
  ["M9", 293.840, 106.850],
  ["M9", 293.840, 116.850],
  ["M9", 293.840, 126.850],
  ["M9", 287.760, 106.850],
  ["M9", 287.760, 116.850],
  ["M9", 287.760, 126.850],
  ["M9", 281.680, 106.850],
  ["M9", 281.680, 116.850],
  ["M9", 281.680, 126.850],
  ["M9", 336.400, 58.850],
  ["M9", 336.400, 68.850],
  ["M9", 336.400, 78.850],
  ["M9", 330.320, 58.850],
  ["M9", 330.320, 68.850],
  ["M9", 330.320, 78.850],
  ["M9", 324.240, 58.850],
  ["M9", 324.240, 68.850],
  ["M9", 324.240, 78.850],
  ["M9", 318.160, 58.850],
  ["M9", 318.160, 68.850],
  ["M9", 318.160, 78.850],
  ["M9", 378.960, 10.850],
  ["M9", 378.960, 20.850],
  ["M9", 378.960, 30.850],
  ["M9", 372.880, 10.850],
  ["M9", 372.880, 20.850],
  ["M9", 372.880, 30.850],
  ["M9", 366.800, 10.850],
  ["M9", 366.800, 20.850],
  ["M9", 366.800, 30.850],
  ["M9", 360.720, 10.850],
  ["M9", 360.720, 20.850],
  ["M9", 360.720, 30.850],
  ["M9", 378.960, 106.850],
  ["M9", 378.960, 116.850],
  ["M9", 378.960, 126.850],
  ["M9", 372.880, 106.850],
  ["M9", 372.880, 116.850],
  ["M9", 372.880, 126.850],
  ["M9", 366.800, 106.850],
  ["M9", 366.800, 116.850],
  ["M9", 366.800, 126.850],
  ["M9", 360.720, 106.850],
  ["M9", 360.720, 116.850],
  ["M9", 360.720, 126.850],
  ["M9", 415.440, 58.850],
  ["M9", 415.440, 68.850],
  ["M9", 415.440, 78.850],
  ["M9", 409.360, 58.850],
  ["M9", 409.360, 68.850],
  ["M9", 409.360, 78.850],
  ["M9", 403.280, 58.850],
  ["M9", 403.280, 68.850],
  ["M9", 403.280, 78.850],
  ["M9", 458.000, 10.850],
  ["M9", 458.000, 20.850],
  ["M9", 458.000, 30.850],
  ["M9", 451.920, 10.850],
  ["M9", 451.920, 20.850],
  ["M9", 451.920, 30.850],
  ["M9", 445.840, 10.850],
  ["M9", 445.840, 20.850],
  ["M9", 445.840, 30.850],
  ["M9", 439.760, 10.850],
  ["M9", 439.760, 20.850],
  ["M9", 439.760, 30.850],
  ["M9", 458.000, 106.850],
  ["M9", 458.000, 116.850],
  ["M9", 458.000, 126.850],
  ["M9", 451.920, 106.850],
  ["M9", 451.920, 116.850],
  ["M9", 451.920, 126.850],
  ["M9", 445.840, 106.850],
  ["M9", 445.840, 116.850],
  ["M9", 445.840, 126.850],
  ["M9", 439.760, 106.850],
  ["M9", 439.760, 116.850],
  ["M9", 439.760, 126.850],
  ["M9", 500.560, 58.850],
  ["M9", 500.560, 68.850],
  ["M9", 500.560, 78.850],
  ["M9", 494.480, 58.850],
  ["M9", 494.480, 68.850],
  ["M9", 494.480, 78.850],
  ["M9", 488.400, 58.850],
  ["M9", 488.400, 68.850],
  ["M9", 488.400, 78.850],
  ["M9", 482.320, 58.850],
  ["M9", 482.320, 68.850],
  ["M9", 482.320, 78.850],
  ["M9", 537.040, 10.850],
  ["M9", 537.040, 20.850],
  ["M9", 537.040, 30.850],
  ["M9", 530.960, 10.850],
  ["M9", 530.960, 20.850],
  ["M9", 530.960, 30.850],
  ["M9", 524.880, 10.850],
  ["M9", 524.880, 20.850],
  ["M9", 524.880, 30.850],
  ["M9", 518.800, 10.850],
  ["M9", 518.800, 20.850],
  ["M9", 518.800, 30.850],
  ["M9", 537.040, 106.850],
  ["M9", 537.040, 116.850],
  ["M9", 537.040, 126.850],
  ["M9", 530.960, 106.850],
  ["M9", 530.960, 116.850],
  ["M9", 530.960, 126.850],
  ["M9", 524.880, 106.850],
  ["M9", 524.880, 116.850],
  ["M9", 524.880, 126.850],
  ["M9", 518.800, 106.850],
  ["M9", 518.800, 116.850],
  ["M9", 518.800, 126.850],
  ["M9", 579.600, 58.850],
  ["M9", 579.600, 68.850],
  ["M9", 579.600, 78.850],
  ["M9", 573.520, 58.850],
  ["M9", 573.520, 68.850],
  ["M9", 573.520, 78.850],
  ["M9", 567.440, 58.850],
  ["M9", 567.440, 68.850],
  ["M9", 567.440, 78.850],
  ["M9", 561.360, 58.850],
  ["M9", 561.360, 68.850],
  ["M9", 561.360, 78.850],
  ["M9", 616.080, 10.850],
  ["M9", 616.080, 20.850],
  ["M9", 616.080, 30.850],
  ["M9", 610.000, 10.850],
  ["M9", 610.000, 20.850],
  ["M9", 610.000, 30.850],
  ["M9", 603.920, 10.850],
  ["M9", 603.920, 20.850],
  ["M9", 603.920, 30.850],
  ["M9", 597.840, 10.850],
  ["M9", 597.840, 20.850],
  ["M9", 597.840, 30.850],
  ["M9", 616.080, 106.850],
  ["M9", 616.080, 116.850],
  ["M9", 616.080, 126.850],
  ["M9", 610.000, 106.850],
  ["M9", 610.000, 116.850],
  ["M9", 610.000, 126.850],
  ["M9", 603.920, 106.850],
  ["M9", 603.920, 116.850],
  ["M9", 603.920, 126.850],
  ["M9", 597.840, 106.850],
  ["M9", 597.840, 116.850],
  ["M9", 597.840, 126.850]
]
