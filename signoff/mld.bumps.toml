# Bump feed points, written by scripts/bump_sources.tcl from the floorplan database; do not edit

[power]
sources.VDD = [
  ["M9", 15.880, 26.270],
  ["M9", 15.880, 32.270],
  ["M9", 15.880, 38.270],
  ["M9", 8.680, 26.270],
  ["M9", 8.680, 32.270],
  ["M9", 8.680, 38.270],
  ["M9", 15.880, 76.270],
  ["M9", 15.880, 82.270],
  ["M9", 15.880, 88.270],
  ["M9", 8.680, 76.270],
  ["M9", 8.680, 82.270],
  ["M9", 8.680, 88.270],
  ["M9", 15.880, 126.270],
  ["M9", 15.880, 132.270],
  ["M9", 15.880, 138.270],
  ["M9", 8.680, 126.270],
  ["M9", 8.680, 132.270],
  ["M9", 8.680, 138.270],
  ["M9", 66.280, 26.270],
  ["M9", 66.280, 32.270],
  ["M9", 66.280, 38.270],
  ["M9", 59.080, 26.270],
  ["M9", 59.080, 32.270],
  ["M9", 59.080, 38.270],
  ["M9", 66.280, 76.270],
  ["M9", 66.280, 82.270],
  ["M9", 66.280, 88.270],
  ["M9", 59.080, 76.270],
  ["M9", 59.080, 82.270],
  ["M9", 59.080, 88.270],
  ["M9", 66.280, 126.270],
  ["M9", 66.280, 132.270],
  ["M9", 66.280, 138.270],
  ["M9", 59.080, 126.270],
  ["M9", 59.080, 132.270],
  ["M9", 59.080, 138.270],
  ["M9", 116.680, 26.270],
  ["M9", 116.680, 32.270],
  ["M9", 116.680, 38.270],
  ["M9", 109.480, 26.270],
  ["M9", 109.480, 32.270],
  ["M9", 109.480, 38.270],
  ["M9", 116.680, 76.270],
  ["M9", 116.680, 82.270],
  ["M9", 116.680, 88.270],
  ["M9", 109.480, 76.270],
  ["M9", 109.480, 82.270],
  ["M9", 109.480, 88.270],
  ["M9", 116.680, 126.270],
  ["M9", 116.680, 132.270],
  ["M9", 116.680, 138.270],
  ["M9", 109.480, 126.270],
  ["M9", 109.480, 132.270],
  ["M9", 109.480, 138.270],
  ["M9", 167.080, 26.270],
  ["M9", 167.080, 32.270],
  ["M9", 167.080, 38.270],
  ["M9", 159.880, 26.270],
  ["M9", 159.880, 32.270],
  ["M9", 159.880, 38.270],
  ["M9", 167.080, 76.270],
  ["M9", 167.080, 82.270],
  ["M9", 167.080, 88.270],
  ["M9", 159.880, 76.270],
  ["M9", 159.880, 82.270],
  ["M9", 159.880, 88.270],
  ["M9", 167.080, 126.270],
  ["M9", 167.080, 132.270],
  ["M9", 167.080, 138.270],
  ["M9", 159.880, 126.270],
  ["M9", 159.880, 132.270],
  ["M9", 159.880, 138.270],
  ["M9", 217.480, 26.270],
  ["M9", 217.480, 32.270],
  ["M9", 217.480, 38.270],
  ["M9", 210.280, 26.270],
  ["M9", 210.280, 32.270],
  ["M9", 210.280, 38.270],
  ["M9", 217.480, 76.270],
  ["M9", 217.480, 82.270],
  ["M9", 217.480, 88.270],
  ["M9", 210.280, 76.270],
  ["M9", 210.280, 82.270],
  ["M9", 210.280, 88.270],
  ["M9", 217.480, 126.270],
  ["M9", 217.480, 132.270],
  ["M9", 217.480, 138.270],
  ["M9", 210.280, 126.270],
  ["M9", 210.280, 132.270],
  ["M9", 210.280, 138.270],
]
sources.VSS = [
  ["M9", 41.080, 51.270],
  ["M9", 41.080, 57.270],
  ["M9", 41.080, 63.270],
  ["M9", 33.880, 51.270],
  ["M9", 33.880, 57.270],
  ["M9", 33.880, 63.270],
  ["M9", 41.080, 101.270],
  ["M9", 41.080, 107.270],
  ["M9", 41.080, 113.270],
  ["M9", 33.880, 101.270],
  ["M9", 33.880, 107.270],
  ["M9", 33.880, 113.270],
  ["M9", 41.080, 151.270],
  ["M9", 41.080, 157.270],
  ["M9", 41.080, 163.270],
  ["M9", 33.880, 151.270],
  ["M9", 33.880, 157.270],
  ["M9", 33.880, 163.270],
  ["M9", 91.480, 51.270],
  ["M9", 91.480, 57.270],
  ["M9", 91.480, 63.270],
  ["M9", 84.280, 51.270],
  ["M9", 84.280, 57.270],
  ["M9", 84.280, 63.270],
  ["M9", 91.480, 101.270],
  ["M9", 91.480, 107.270],
  ["M9", 91.480, 113.270],
  ["M9", 84.280, 101.270],
  ["M9", 84.280, 107.270],
  ["M9", 84.280, 113.270],
  ["M9", 91.480, 151.270],
  ["M9", 91.480, 157.270],
  ["M9", 91.480, 163.270],
  ["M9", 84.280, 151.270],
  ["M9", 84.280, 157.270],
  ["M9", 84.280, 163.270],
  ["M9", 141.880, 51.270],
  ["M9", 141.880, 57.270],
  ["M9", 141.880, 63.270],
  ["M9", 134.680, 51.270],
  ["M9", 134.680, 57.270],
  ["M9", 134.680, 63.270],
  ["M9", 141.880, 101.270],
  ["M9", 141.880, 107.270],
  ["M9", 141.880, 113.270],
  ["M9", 134.680, 101.270],
  ["M9", 134.680, 107.270],
  ["M9", 134.680, 113.270],
  ["M9", 141.880, 151.270],
  ["M9", 141.880, 157.270],
  ["M9", 141.880, 163.270],
  ["M9", 134.680, 151.270],
  ["M9", 134.680, 157.270],
  ["M9", 134.680, 163.270],
  ["M9", 192.280, 51.270],
  ["M9", 192.280, 57.270],
  ["M9", 192.280, 63.270],
  ["M9", 185.080, 51.270],
  ["M9", 185.080, 57.270],
  ["M9", 185.080, 63.270],
  ["M9", 192.280, 101.270],
  ["M9", 192.280, 107.270],
  ["M9", 192.280, 113.270],
  ["M9", 185.080, 101.270],
  ["M9", 185.080, 107.270],
  ["M9", 185.080, 113.270],
  ["M9", 192.280, 151.270],
  ["M9", 192.280, 157.270],
  ["M9", 192.280, 163.270],
  ["M9", 185.080, 151.270],
  ["M9", 185.080, 157.270],
  ["M9", 185.080, 163.270],
  ["M9", 242.680, 51.270],
  ["M9", 242.680, 57.270],
  ["M9", 242.680, 63.270],
  ["M9", 235.480, 51.270],
  ["M9", 235.480, 57.270],
  ["M9", 235.480, 63.270],
  ["M9", 242.680, 101.270],
  ["M9", 242.680, 107.270],
  ["M9", 242.680, 113.270],
  ["M9", 235.480, 101.270],
  ["M9", 235.480, 107.270],
  ["M9", 235.480, 113.270],
  ["M9", 242.680, 151.270],
  ["M9", 242.680, 157.270],
  ["M9", 242.680, 163.270],
  ["M9", 235.480, 151.270],
  ["M9", 235.480, 157.270],
  ["M9", 235.480, 163.270],
]
