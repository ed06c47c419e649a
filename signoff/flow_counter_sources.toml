# POWER
# Feed points of releases 1.0.1 to 1.3 (the 119.556 x 130.140 um box), where the top's M8
# straps, every 20 um for each net (VDD from y = 5 um, VSS from y = 15 um), cross the
# block's M7 straps. The list is printed by scripts/ir_sources.py from the routed DEF.
[power]
sources.VDD = [
  ["M7", 7.880, 5.000],
  ["M7", 18.680, 5.000],
  ["M7", 29.480, 5.000],
  ["M7", 40.280, 5.000],
  ["M7", 51.080, 5.000],
  ["M7", 61.880, 5.000],
  ["M7", 72.680, 5.000],
  ["M7", 83.480, 5.000],
  ["M7", 94.280, 5.000],
  ["M7", 105.080, 5.000],
  ["M7", 115.880, 5.000],
  ["M7", 7.880, 25.000],
  ["M7", 18.680, 25.000],
  ["M7", 29.480, 25.000],
  ["M7", 40.280, 25.000],
  ["M7", 51.080, 25.000],
  ["M7", 61.880, 25.000],
  ["M7", 72.680, 25.000],
  ["M7", 83.480, 25.000],
  ["M7", 94.280, 25.000],
  ["M7", 105.080, 25.000],
  ["M7", 115.880, 25.000],
  ["M7", 7.880, 45.000],
  ["M7", 18.680, 45.000],
  ["M7", 29.480, 45.000],
  ["M7", 40.280, 45.000],
  ["M7", 51.080, 45.000],
  ["M7", 61.880, 45.000],
  ["M7", 72.680, 45.000],
  ["M7", 83.480, 45.000],
  ["M7", 94.280, 45.000],
  ["M7", 105.080, 45.000],
  ["M7", 115.880, 45.000],
  ["M7", 7.880, 65.000],
  ["M7", 18.680, 65.000],
  ["M7", 29.480, 65.000],
  ["M7", 40.280, 65.000],
  ["M7", 51.080, 65.000],
  ["M7", 61.880, 65.000],
  ["M7", 72.680, 65.000],
  ["M7", 83.480, 65.000],
  ["M7", 94.280, 65.000],
  ["M7", 105.080, 65.000],
  ["M7", 115.880, 65.000],
  ["M7", 7.880, 85.000],
  ["M7", 18.680, 85.000],
  ["M7", 29.480, 85.000],
  ["M7", 40.280, 85.000],
  ["M7", 51.080, 85.000],
  ["M7", 61.880, 85.000],
  ["M7", 72.680, 85.000],
  ["M7", 7.880, 105.000],
  ["M7", 18.680, 105.000],
  ["M7", 29.480, 105.000],
  ["M7", 40.280, 105.000],
  ["M7", 51.080, 105.000],
  ["M7", 61.880, 105.000],
  ["M7", 72.680, 105.000],
  ["M7", 7.880, 125.000],
  ["M7", 18.680, 125.000],
  ["M7", 29.480, 125.000],
  ["M7", 40.280, 125.000],
  ["M7", 51.080, 125.000],
  ["M7", 61.880, 125.000],
  ["M7", 72.680, 125.000],
]
sources.VSS = [
  ["M7", 6.696, 15.000],
  ["M7", 17.496, 15.000],
  ["M7", 28.296, 15.000],
  ["M7", 39.096, 15.000],
  ["M7", 49.896, 15.000],
  ["M7", 60.696, 15.000],
  ["M7", 71.496, 15.000],
  ["M7", 82.296, 15.000],
  ["M7", 93.096, 15.000],
  ["M7", 103.896, 15.000],
  ["M7", 114.696, 15.000],
  ["M7", 6.696, 35.000],
  ["M7", 17.496, 35.000],
  ["M7", 28.296, 35.000],
  ["M7", 39.096, 35.000],
  ["M7", 49.896, 35.000],
  ["M7", 60.696, 35.000],
  ["M7", 71.496, 35.000],
  ["M7", 82.296, 35.000],
  ["M7", 93.096, 35.000],
  ["M7", 103.896, 35.000],
  ["M7", 114.696, 35.000],
  ["M7", 6.696, 55.000],
  ["M7", 17.496, 55.000],
  ["M7", 28.296, 55.000],
  ["M7", 39.096, 55.000],
  ["M7", 49.896, 55.000],
  ["M7", 60.696, 55.000],
  ["M7", 71.496, 55.000],
  ["M7", 82.296, 55.000],
  ["M7", 93.096, 55.000],
  ["M7", 103.896, 55.000],
  ["M7", 114.696, 55.000],
  ["M7", 6.696, 75.000],
  ["M7", 17.496, 75.000],
  ["M7", 28.296, 75.000],
  ["M7", 39.096, 75.000],
  ["M7", 49.896, 75.000],
  ["M7", 60.696, 75.000],
  ["M7", 71.496, 75.000],
  ["M7", 6.696, 95.000],
  ["M7", 17.496, 95.000],
  ["M7", 28.296, 95.000],
  ["M7", 39.096, 95.000],
  ["M7", 49.896, 95.000],
  ["M7", 60.696, 95.000],
  ["M7", 71.496, 95.000],
  ["M7", 6.696, 115.000],
  ["M7", 17.496, 115.000],
  ["M7", 28.296, 115.000],
  ["M7", 39.096, 115.000],
  ["M7", 49.896, 115.000],
  ["M7", 60.696, 115.000],
  ["M7", 71.496, 115.000],
]
