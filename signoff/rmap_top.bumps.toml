# ==============================================================================
# rmap_top.bumps.toml
# Bump feed points of the top supply grid
# ==============================================================================
# Written by scripts/bump_sources.tcl from build/rmap_top/floorplan.odb, and
# written again whenever the top grid or outline changes.

[power]
sources.VDD = [
  ["M9", 48.680, 47.875],
  ["M9", 37.880, 47.875],
  ["M9", 48.680, 97.875],
  ["M9", 37.880, 97.875],
  ["M9", 48.680, 147.875],
  ["M9", 37.880, 147.875],
  ["M9", 102.680, 47.875],
  ["M9", 91.880, 47.875],
  ["M9", 102.680, 97.875],
  ["M9", 91.880, 97.875],
  ["M9", 102.680, 147.875],
  ["M9", 91.880, 147.875],
  ["M9", 145.880, 47.875],
  ["M9", 145.880, 97.875],
  ["M9", 145.880, 147.875],
  ["M9", 199.880, 47.875],
  ["M9", 189.080, 47.875],
  ["M9", 199.880, 97.875],
  ["M9", 189.080, 97.875],
  ["M9", 199.880, 147.875],
  ["M9", 189.080, 147.875],
  ["M9", 253.880, 47.875],
  ["M9", 243.080, 47.875],
  ["M9", 253.880, 97.875],
  ["M9", 243.080, 97.875],
  ["M9", 253.880, 147.875],
  ["M9", 243.080, 147.875],
  ["M9", 297.080, 47.875],
  ["M9", 297.080, 97.875],
  ["M9", 297.080, 147.875],
  ["M9", 351.080, 47.875],
  ["M9", 340.280, 47.875],
  ["M9", 351.080, 97.875],
  ["M9", 340.280, 97.875],
  ["M9", 351.080, 147.875],
  ["M9", 340.280, 147.875],
]
sources.VSS = [
  ["M9", 24.680, 22.875],
  ["M9", 13.880, 22.875],
  ["M9", 24.680, 72.875],
  ["M9", 13.880, 72.875],
  ["M9", 24.680, 122.875],
  ["M9", 13.880, 122.875],
  ["M9", 24.680, 172.875],
  ["M9", 13.880, 172.875],
  ["M9", 78.680, 22.875],
  ["M9", 67.880, 22.875],
  ["M9", 78.680, 72.875],
  ["M9", 67.880, 72.875],
  ["M9", 78.680, 122.875],
  ["M9", 67.880, 122.875],
  ["M9", 78.680, 172.875],
  ["M9", 67.880, 172.875],
  ["M9", 121.880, 22.875],
  ["M9", 121.880, 72.875],
  ["M9", 121.880, 122.875],
  ["M9", 121.880, 172.875],
  ["M9", 175.880, 22.875],
  ["M9", 165.080, 22.875],
  ["M9", 175.880, 72.875],
  ["M9", 165.080, 72.875],
  ["M9", 175.880, 122.875],
  ["M9", 165.080, 122.875],
  ["M9", 175.880, 172.875],
  ["M9", 165.080, 172.875],
  ["M9", 219.080, 22.875],
  ["M9", 219.080, 72.875],
  ["M9", 219.080, 122.875],
  ["M9", 219.080, 172.875],
  ["M9", 273.080, 22.875],
  ["M9", 262.280, 22.875],
  ["M9", 273.080, 72.875],
  ["M9", 262.280, 72.875],
  ["M9", 273.080, 122.875],
  ["M9", 262.280, 122.875],
  ["M9", 273.080, 172.875],
  ["M9", 262.280, 172.875],
  ["M9", 327.080, 22.875],
  ["M9", 316.280, 22.875],
  ["M9", 327.080, 72.875],
  ["M9", 316.280, 72.875],
  ["M9", 327.080, 122.875],
  ["M9", 316.280, 122.875],
  ["M9", 327.080, 172.875],
  ["M9", 316.280, 172.875],
  ["M9", 370.280, 22.875],
  ["M9", 370.280, 72.875],
  ["M9", 370.280, 122.875],
  ["M9", 370.280, 172.875],
]
