# Landing points of the Tapir-ROB top's power grid on the bank's M5 straps,
# in the bank's own coordinates, written by scripts/bank_landing.tcl from
# the placement of u_bank0. Do not edit: rerun the top's floorplan.
[power.sources]
VDD = [
  ["M5", 1.572, 10.284],
  ["M5", 6.972, 10.284],
  ["M5", 12.372, 10.284],
  ["M5", 17.772, 10.284],
  ["M5", 23.172, 10.284],
  ["M5", 28.572, 10.284],
  ["M5", 33.972, 10.284],
  ["M5", 39.372, 10.284],
  ["M5", 40.452, 10.284],
  ["M5", 44.772, 10.284],
  ["M5", 50.172, 10.284],
  ["M5", 53.952, 10.284],
  ["M5", 54.492, 10.284],
  ["M5", 55.032, 10.284],
  ["M5", 55.572, 10.284],
  ["M5", 56.112, 10.284],
  ["M5", 56.652, 10.284],
  ["M5", 57.192, 10.284],
  ["M5", 57.732, 10.284],
  ["M5", 58.272, 10.284],
  ["M5", 58.812, 10.284],
  ["M5", 59.352, 10.284],
  ["M5", 59.892, 10.284],
  ["M5", 60.432, 10.284],
  ["M5", 60.972, 10.284],
  ["M5", 61.512, 10.284],
  ["M5", 62.052, 10.284],
  ["M5", 62.592, 10.284],
  ["M5", 63.132, 10.284],
  ["M5", 63.672, 10.284],
  ["M5", 64.212, 10.284],
  ["M5", 64.752, 10.284],
  ["M5", 65.292, 10.284],
  ["M5", 65.832, 10.284],
  ["M5", 66.372, 10.284],
  ["M5", 66.912, 10.284],
  ["M5", 67.452, 10.284],
  ["M5", 67.992, 10.284],
  ["M5", 68.532, 10.284],
  ["M5", 69.072, 10.284],
  ["M5", 69.612, 10.284],
  ["M5", 70.152, 10.284],
  ["M5", 70.692, 10.284],
  ["M5", 71.232, 10.284],
  ["M5", 71.772, 10.284],
  ["M5", 72.312, 10.284],
  ["M5", 72.852, 10.284],
  ["M5", 73.392, 10.284],
  ["M5", 73.932, 10.284],
  ["M5", 74.472, 10.284],
  ["M5", 75.012, 10.284],
  ["M5", 75.552, 10.284],
  ["M5", 76.092, 10.284],
  ["M5", 76.632, 10.284],
  ["M5", 77.172, 10.284],
  ["M5", 77.712, 10.284],
  ["M5", 78.252, 10.284],
  ["M5", 78.792, 10.284],
  ["M5", 79.332, 10.284],
  ["M5", 79.872, 10.284],
  ["M5", 80.412, 10.284],
  ["M5", 80.952, 10.284],
  ["M5", 81.492, 10.284],
  ["M5", 82.032, 10.284],
  ["M5", 82.572, 10.284],
  ["M5", 83.112, 10.284],
  ["M5", 83.652, 10.284],
  ["M5", 84.192, 10.284],
  ["M5", 84.732, 10.284],
  ["M5", 85.272, 10.284],
  ["M5", 85.812, 10.284],
  ["M5", 87.972, 10.284],
  ["M5", 89.052, 10.284],
  ["M5", 93.372, 10.284],
  ["M5", 98.772, 10.284],
  ["M5", 104.172, 10.284],
  ["M5", 109.572, 10.284],
  ["M5", 114.972, 10.284],
  ["M5", 120.372, 10.284],
  ["M5", 123.072, 10.284],
  ["M5", 125.772, 10.284],
  ["M5", 126.852, 10.284],
  ["M5", 128.472, 10.284],
  ["M5", 1.572, 24.284],
  ["M5", 6.972, 24.284],
  ["M5", 12.372, 24.284],
  ["M5", 17.772, 24.284],
  ["M5", 23.172, 24.284],
  ["M5", 28.572, 24.284],
  ["M5", 33.972, 24.284],
  ["M5", 39.372, 24.284],
  ["M5", 40.452, 24.284],
  ["M5", 44.772, 24.284],
  ["M5", 50.172, 24.284],
  ["M5", 53.952, 24.284],
  ["M5", 54.492, 24.284],
  ["M5", 55.032, 24.284],
  ["M5", 55.572, 24.284],
  ["M5", 56.112, 24.284],
  ["M5", 56.652, 24.284],
  ["M5", 57.192, 24.284],
  ["M5", 57.732, 24.284],
  ["M5", 58.272, 24.284],
  ["M5", 58.812, 24.284],
  ["M5", 59.352, 24.284],
  ["M5", 59.892, 24.284],
  ["M5", 60.432, 24.284],
  ["M5", 60.972, 24.284],
  ["M5", 61.512, 24.284],
  ["M5", 62.052, 24.284],
  ["M5", 62.592, 24.284],
  ["M5", 63.132, 24.284],
  ["M5", 63.672, 24.284],
  ["M5", 64.212, 24.284],
  ["M5", 64.752, 24.284],
  ["M5", 65.292, 24.284],
  ["M5", 65.832, 24.284],
  ["M5", 66.372, 24.284],
  ["M5", 66.912, 24.284],
  ["M5", 67.452, 24.284],
  ["M5", 67.992, 24.284],
  ["M5", 68.532, 24.284],
  ["M5", 69.072, 24.284],
  ["M5", 69.612, 24.284],
  ["M5", 70.152, 24.284],
  ["M5", 70.692, 24.284],
  ["M5", 71.232, 24.284],
  ["M5", 71.772, 24.284],
  ["M5", 72.312, 24.284],
  ["M5", 72.852, 24.284],
  ["M5", 73.392, 24.284],
  ["M5", 73.932, 24.284],
  ["M5", 74.472, 24.284],
  ["M5", 75.012, 24.284],
  ["M5", 75.552, 24.284],
  ["M5", 76.092, 24.284],
  ["M5", 76.632, 24.284],
  ["M5", 77.172, 24.284],
  ["M5", 77.712, 24.284],
  ["M5", 78.252, 24.284],
  ["M5", 78.792, 24.284],
  ["M5", 79.332, 24.284],
  ["M5", 79.872, 24.284],
  ["M5", 80.412, 24.284],
  ["M5", 80.952, 24.284],
  ["M5", 81.492, 24.284],
  ["M5", 82.032, 24.284],
  ["M5", 82.572, 24.284],
  ["M5", 83.112, 24.284],
  ["M5", 83.652, 24.284],
  ["M5", 84.192, 24.284],
  ["M5", 84.732, 24.284],
  ["M5", 85.272, 24.284],
  ["M5", 85.812, 24.284],
  ["M5", 87.972, 24.284],
  ["M5", 89.052, 24.284],
  ["M5", 93.372, 24.284],
  ["M5", 98.772, 24.284],
  ["M5", 104.172, 24.284],
  ["M5", 109.572, 24.284],
  ["M5", 114.972, 24.284],
  ["M5", 120.372, 24.284],
  ["M5", 123.072, 24.284],
  ["M5", 125.772, 24.284],
  ["M5", 126.852, 24.284],
  ["M5", 128.472, 24.284],
  ["M5", 1.572, 36.084],
  ["M5", 6.972, 36.084],
  ["M5", 12.372, 36.084],
  ["M5", 17.772, 36.084],
  ["M5", 23.172, 36.084],
  ["M5", 28.572, 36.084],
  ["M5", 33.972, 36.084],
  ["M5", 39.372, 36.084],
  ["M5", 40.452, 36.084],
  ["M5", 43.692, 36.084],
  ["M5", 44.232, 36.084],
  ["M5", 44.772, 36.084],
  ["M5", 45.312, 36.084],
  ["M5", 45.852, 36.084],
  ["M5", 46.392, 36.084],
  ["M5", 46.932, 36.084],
  ["M5", 47.472, 36.084],
  ["M5", 48.012, 36.084],
  ["M5", 48.552, 36.084],
  ["M5", 49.081, 36.084],
  ["M5", 50.172, 36.084],
  ["M5", 53.952, 36.084],
  ["M5", 54.492, 36.084],
  ["M5", 55.032, 36.084],
  ["M5", 55.572, 36.084],
  ["M5", 56.112, 36.084],
  ["M5", 56.652, 36.084],
  ["M5", 57.192, 36.084],
  ["M5", 57.732, 36.084],
  ["M5", 58.272, 36.084],
  ["M5", 58.812, 36.084],
  ["M5", 59.352, 36.084],
  ["M5", 59.892, 36.084],
  ["M5", 60.432, 36.084],
  ["M5", 60.972, 36.084],
  ["M5", 61.512, 36.084],
  ["M5", 62.052, 36.084],
  ["M5", 62.592, 36.084],
  ["M5", 63.132, 36.084],
  ["M5", 63.672, 36.084],
  ["M5", 64.212, 36.084],
  ["M5", 64.752, 36.084],
  ["M5", 65.292, 36.084],
  ["M5", 65.832, 36.084],
  ["M5", 66.372, 36.084],
  ["M5", 66.912, 36.084],
  ["M5", 67.452, 36.084],
  ["M5", 67.992, 36.084],
  ["M5", 68.532, 36.084],
  ["M5", 69.072, 36.084],
  ["M5", 69.612, 36.084],
  ["M5", 70.152, 36.084],
  ["M5", 70.692, 36.084],
  ["M5", 71.232, 36.084],
  ["M5", 71.772, 36.084],
  ["M5", 72.312, 36.084],
  ["M5", 72.852, 36.084],
  ["M5", 73.392, 36.084],
  ["M5", 73.932, 36.084],
  ["M5", 74.472, 36.084],
  ["M5", 75.012, 36.084],
  ["M5", 75.552, 36.084],
  ["M5", 76.092, 36.084],
  ["M5", 76.632, 36.084],
  ["M5", 77.172, 36.084],
  ["M5", 77.712, 36.084],
  ["M5", 78.252, 36.084],
  ["M5", 78.792, 36.084],
  ["M5", 79.332, 36.084],
  ["M5", 79.872, 36.084],
  ["M5", 80.412, 36.084],
  ["M5", 80.952, 36.084],
  ["M5", 81.492, 36.084],
  ["M5", 82.032, 36.084],
  ["M5", 82.572, 36.084],
  ["M5", 83.112, 36.084],
  ["M5", 83.652, 36.084],
  ["M5", 84.192, 36.084],
  ["M5", 84.732, 36.084],
  ["M5", 85.272, 36.084],
  ["M5", 85.812, 36.084],
  ["M5", 87.972, 36.084],
  ["M5", 89.052, 36.084],
  ["M5", 93.372, 36.084],
  ["M5", 98.772, 36.084],
  ["M5", 104.172, 36.084],
  ["M5", 109.572, 36.084],
  ["M5", 114.972, 36.084],
  ["M5", 120.372, 36.084],
  ["M5", 123.072, 36.084],
  ["M5", 125.772, 36.084],
  ["M5", 126.852, 36.084],
  ["M5", 128.472, 36.084],
  ["M5", 1.572, 44.484],
  ["M5", 6.972, 44.484],
  ["M5", 12.372, 44.484],
  ["M5", 17.772, 44.484],
  ["M5", 23.172, 44.484],
  ["M5", 28.572, 44.484],
  ["M5", 33.972, 44.484],
  ["M5", 39.372, 44.484],
  ["M5", 40.452, 44.484],
  ["M5", 43.692, 44.484],
  ["M5", 44.232, 44.484],
  ["M5", 44.772, 44.484],
  ["M5", 45.312, 44.484],
  ["M5", 45.852, 44.484],
  ["M5", 46.392, 44.484],
  ["M5", 46.932, 44.484],
  ["M5", 47.472, 44.484],
  ["M5", 48.012, 44.484],
  ["M5", 48.552, 44.484],
  ["M5", 49.081, 44.484],
  ["M5", 50.172, 44.484],
  ["M5", 53.952, 44.484],
  ["M5", 54.492, 44.484],
  ["M5", 55.032, 44.484],
  ["M5", 55.572, 44.484],
  ["M5", 56.112, 44.484],
  ["M5", 56.652, 44.484],
  ["M5", 57.192, 44.484],
  ["M5", 57.732, 44.484],
  ["M5", 58.272, 44.484],
  ["M5", 58.812, 44.484],
  ["M5", 59.352, 44.484],
  ["M5", 59.892, 44.484],
  ["M5", 60.432, 44.484],
  ["M5", 60.972, 44.484],
  ["M5", 61.512, 44.484],
  ["M5", 62.052, 44.484],
  ["M5", 62.592, 44.484],
  ["M5", 63.132, 44.484],
  ["M5", 63.672, 44.484],
  ["M5", 64.212, 44.484],
  ["M5", 64.752, 44.484],
  ["M5", 65.292, 44.484],
  ["M5", 65.832, 44.484],
  ["M5", 66.372, 44.484],
  ["M5", 66.912, 44.484],
  ["M5", 67.452, 44.484],
  ["M5", 67.992, 44.484],
  ["M5", 68.532, 44.484],
  ["M5", 69.072, 44.484],
  ["M5", 69.612, 44.484],
  ["M5", 70.152, 44.484],
  ["M5", 70.692, 44.484],
  ["M5", 71.232, 44.484],
  ["M5", 71.772, 44.484],
  ["M5", 72.312, 44.484],
  ["M5", 72.852, 44.484],
  ["M5", 73.392, 44.484],
  ["M5", 73.932, 44.484],
  ["M5", 74.472, 44.484],
  ["M5", 75.012, 44.484],
  ["M5", 75.552, 44.484],
  ["M5", 76.092, 44.484],
  ["M5", 76.632, 44.484],
  ["M5", 77.172, 44.484],
  ["M5", 77.712, 44.484],
  ["M5", 78.252, 44.484],
  ["M5", 78.792, 44.484],
  ["M5", 79.332, 44.484],
  ["M5", 79.872, 44.484],
  ["M5", 80.412, 44.484],
  ["M5", 80.952, 44.484],
  ["M5", 81.492, 44.484],
  ["M5", 82.032, 44.484],
  ["M5", 82.572, 44.484],
  ["M5", 83.112, 44.484],
  ["M5", 83.652, 44.484],
  ["M5", 84.192, 44.484],
  ["M5", 84.732, 44.484],
  ["M5", 85.272, 44.484],
  ["M5", 85.812, 44.484],
  ["M5", 87.972, 44.484],
  ["M5", 89.052, 44.484],
  ["M5", 93.372, 44.484],
  ["M5", 98.772, 44.484],
  ["M5", 104.172, 44.484],
  ["M5", 109.572, 44.484],
  ["M5", 114.972, 44.484],
  ["M5", 120.372, 44.484],
  ["M5", 123.072, 44.484],
  ["M5", 125.772, 44.484],
  ["M5", 126.852, 44.484],
  ["M5", 128.472, 44.484],
  ["M5", 1.572, 56.284],
  ["M5", 6.972, 56.284],
  ["M5", 12.372, 56.284],
  ["M5", 17.772, 56.284],
  ["M5", 23.172, 56.284],
  ["M5", 28.572, 56.284],
  ["M5", 33.972, 56.284],
  ["M5", 39.372, 56.284],
  ["M5", 40.452, 56.284],
  ["M5", 44.772, 56.284],
  ["M5", 50.172, 56.284],
  ["M5", 55.572, 56.284],
  ["M5", 60.972, 56.284],
  ["M5", 66.372, 56.284],
  ["M5", 71.772, 56.284],
  ["M5", 77.172, 56.284],
  ["M5", 82.572, 56.284],
  ["M5", 87.972, 56.284],
  ["M5", 89.052, 56.284],
  ["M5", 93.372, 56.284],
  ["M5", 98.772, 56.284],
  ["M5", 104.172, 56.284],
  ["M5", 109.572, 56.284],
  ["M5", 114.972, 56.284],
  ["M5", 120.372, 56.284],
  ["M5", 123.072, 56.284],
  ["M5", 125.772, 56.284],
  ["M5", 126.852, 56.284],
  ["M5", 128.472, 56.284],
  ["M5", 1.572, 70.284],
  ["M5", 6.972, 70.284],
  ["M5", 12.372, 70.284],
  ["M5", 17.772, 70.284],
  ["M5", 23.172, 70.284],
  ["M5", 28.572, 70.284],
  ["M5", 33.972, 70.284],
  ["M5", 39.372, 70.284],
  ["M5", 40.452, 70.284],
  ["M5", 44.772, 70.284],
  ["M5", 50.172, 70.284],
  ["M5", 55.572, 70.284],
  ["M5", 60.972, 70.284],
  ["M5", 66.372, 70.284],
  ["M5", 71.772, 70.284],
  ["M5", 77.172, 70.284],
  ["M5", 81.492, 70.284],
  ["M5", 82.032, 70.284],
  ["M5", 82.572, 70.284],
  ["M5", 83.112, 70.284],
  ["M5", 83.652, 70.284],
  ["M5", 84.192, 70.284],
  ["M5", 84.732, 70.284],
  ["M5", 85.272, 70.284],
  ["M5", 85.812, 70.284],
  ["M5", 87.972, 70.284],
  ["M5", 89.052, 70.284],
  ["M5", 93.372, 70.284],
  ["M5", 98.772, 70.284],
  ["M5", 104.172, 70.284],
  ["M5", 109.572, 70.284],
  ["M5", 114.972, 70.284],
  ["M5", 120.372, 70.284],
  ["M5", 123.072, 70.284],
  ["M5", 125.772, 70.284],
  ["M5", 126.852, 70.284],
  ["M5", 128.472, 70.284]
]
VSS = [
  ["M5", 1.380, 9.900],
  ["M5", 6.780, 9.900],
  ["M5", 12.180, 9.900],
  ["M5", 17.580, 9.900],
  ["M5", 22.980, 9.900],
  ["M5", 28.380, 9.900],
  ["M5", 33.780, 9.900],
  ["M5", 39.180, 9.900],
  ["M5", 40.260, 9.900],
  ["M5", 44.580, 9.900],
  ["M5", 49.980, 9.900],
  ["M5", 53.760, 9.900],
  ["M5", 54.300, 9.900],
  ["M5", 54.840, 9.900],
  ["M5", 55.380, 9.900],
  ["M5", 55.920, 9.900],
  ["M5", 56.460, 9.900],
  ["M5", 57.000, 9.900],
  ["M5", 57.540, 9.900],
  ["M5", 58.080, 9.900],
  ["M5", 58.620, 9.900],
  ["M5", 59.160, 9.900],
  ["M5", 59.700, 9.900],
  ["M5", 60.240, 9.900],
  ["M5", 60.780, 9.900],
  ["M5", 61.320, 9.900],
  ["M5", 61.860, 9.900],
  ["M5", 62.400, 9.900],
  ["M5", 62.940, 9.900],
  ["M5", 63.480, 9.900],
  ["M5", 64.020, 9.900],
  ["M5", 64.560, 9.900],
  ["M5", 65.100, 9.900],
  ["M5", 65.640, 9.900],
  ["M5", 66.180, 9.900],
  ["M5", 66.720, 9.900],
  ["M5", 67.260, 9.900],
  ["M5", 67.800, 9.900],
  ["M5", 68.340, 9.900],
  ["M5", 68.880, 9.900],
  ["M5", 69.420, 9.900],
  ["M5", 69.960, 9.900],
  ["M5", 70.500, 9.900],
  ["M5", 71.040, 9.900],
  ["M5", 71.580, 9.900],
  ["M5", 72.120, 9.900],
  ["M5", 72.660, 9.900],
  ["M5", 73.200, 9.900],
  ["M5", 73.740, 9.900],
  ["M5", 74.280, 9.900],
  ["M5", 74.820, 9.900],
  ["M5", 75.360, 9.900],
  ["M5", 75.900, 9.900],
  ["M5", 76.440, 9.900],
  ["M5", 76.980, 9.900],
  ["M5", 77.520, 9.900],
  ["M5", 78.060, 9.900],
  ["M5", 78.600, 9.900],
  ["M5", 79.140, 9.900],
  ["M5", 79.680, 9.900],
  ["M5", 80.220, 9.900],
  ["M5", 80.760, 9.900],
  ["M5", 81.300, 9.900],
  ["M5", 81.840, 9.900],
  ["M5", 82.380, 9.900],
  ["M5", 82.920, 9.900],
  ["M5", 83.460, 9.900],
  ["M5", 84.000, 9.900],
  ["M5", 84.540, 9.900],
  ["M5", 85.080, 9.900],
  ["M5", 85.620, 9.900],
  ["M5", 86.160, 9.900],
  ["M5", 87.780, 9.900],
  ["M5", 88.860, 9.900],
  ["M5", 93.180, 9.900],
  ["M5", 98.580, 9.900],
  ["M5", 103.980, 9.900],
  ["M5", 109.380, 9.900],
  ["M5", 114.780, 9.900],
  ["M5", 120.180, 9.900],
  ["M5", 122.880, 9.900],
  ["M5", 125.580, 9.900],
  ["M5", 126.660, 9.900],
  ["M5", 128.280, 9.900],
  ["M5", 1.380, 23.900],
  ["M5", 6.780, 23.900],
  ["M5", 12.180, 23.900],
  ["M5", 17.580, 23.900],
  ["M5", 22.980, 23.900],
  ["M5", 28.380, 23.900],
  ["M5", 33.780, 23.900],
  ["M5", 39.180, 23.900],
  ["M5", 40.260, 23.900],
  ["M5", 44.580, 23.900],
  ["M5", 49.980, 23.900],
  ["M5", 53.760, 23.900],
  ["M5", 54.300, 23.900],
  ["M5", 54.840, 23.900],
  ["M5", 55.380, 23.900],
  ["M5", 55.920, 23.900],
  ["M5", 56.460, 23.900],
  ["M5", 57.000, 23.900],
  ["M5", 57.540, 23.900],
  ["M5", 58.080, 23.900],
  ["M5", 58.620, 23.900],
  ["M5", 59.160, 23.900],
  ["M5", 59.700, 23.900],
  ["M5", 60.240, 23.900],
  ["M5", 60.780, 23.900],
  ["M5", 61.320, 23.900],
  ["M5", 61.860, 23.900],
  ["M5", 62.400, 23.900],
  ["M5", 62.940, 23.900],
  ["M5", 63.480, 23.900],
  ["M5", 64.020, 23.900],
  ["M5", 64.560, 23.900],
  ["M5", 65.100, 23.900],
  ["M5", 65.640, 23.900],
  ["M5", 66.180, 23.900],
  ["M5", 66.720, 23.900],
  ["M5", 67.260, 23.900],
  ["M5", 67.800, 23.900],
  ["M5", 68.340, 23.900],
  ["M5", 68.880, 23.900],
  ["M5", 69.420, 23.900],
  ["M5", 69.960, 23.900],
  ["M5", 70.500, 23.900],
  ["M5", 71.040, 23.900],
  ["M5", 71.580, 23.900],
  ["M5", 72.120, 23.900],
  ["M5", 72.660, 23.900],
  ["M5", 73.200, 23.900],
  ["M5", 73.740, 23.900],
  ["M5", 74.280, 23.900],
  ["M5", 74.820, 23.900],
  ["M5", 75.360, 23.900],
  ["M5", 75.900, 23.900],
  ["M5", 76.440, 23.900],
  ["M5", 76.980, 23.900],
  ["M5", 77.520, 23.900],
  ["M5", 78.060, 23.900],
  ["M5", 78.600, 23.900],
  ["M5", 79.140, 23.900],
  ["M5", 79.680, 23.900],
  ["M5", 80.220, 23.900],
  ["M5", 80.760, 23.900],
  ["M5", 81.300, 23.900],
  ["M5", 81.840, 23.900],
  ["M5", 82.380, 23.900],
  ["M5", 82.920, 23.900],
  ["M5", 83.460, 23.900],
  ["M5", 84.000, 23.900],
  ["M5", 84.540, 23.900],
  ["M5", 85.080, 23.900],
  ["M5", 85.620, 23.900],
  ["M5", 86.160, 23.900],
  ["M5", 87.780, 23.900],
  ["M5", 88.860, 23.900],
  ["M5", 93.180, 23.900],
  ["M5", 98.580, 23.900],
  ["M5", 103.980, 23.900],
  ["M5", 109.380, 23.900],
  ["M5", 114.780, 23.900],
  ["M5", 120.180, 23.900],
  ["M5", 122.880, 23.900],
  ["M5", 125.580, 23.900],
  ["M5", 126.660, 23.900],
  ["M5", 128.280, 23.900],
  ["M5", 1.380, 35.700],
  ["M5", 6.780, 35.700],
  ["M5", 12.180, 35.700],
  ["M5", 17.580, 35.700],
  ["M5", 22.980, 35.700],
  ["M5", 28.380, 35.700],
  ["M5", 33.780, 35.700],
  ["M5", 39.180, 35.700],
  ["M5", 40.260, 35.700],
  ["M5", 43.500, 35.700],
  ["M5", 44.040, 35.700],
  ["M5", 44.580, 35.700],
  ["M5", 45.120, 35.700],
  ["M5", 45.660, 35.700],
  ["M5", 46.200, 35.700],
  ["M5", 46.740, 35.700],
  ["M5", 47.280, 35.700],
  ["M5", 47.820, 35.700],
  ["M5", 48.360, 35.700],
  ["M5", 48.900, 35.700],
  ["M5", 49.980, 35.700],
  ["M5", 53.760, 35.700],
  ["M5", 54.300, 35.700],
  ["M5", 54.840, 35.700],
  ["M5", 55.380, 35.700],
  ["M5", 55.920, 35.700],
  ["M5", 56.460, 35.700],
  ["M5", 57.000, 35.700],
  ["M5", 57.540, 35.700],
  ["M5", 58.080, 35.700],
  ["M5", 58.620, 35.700],
  ["M5", 59.160, 35.700],
  ["M5", 59.700, 35.700],
  ["M5", 60.240, 35.700],
  ["M5", 60.780, 35.700],
  ["M5", 61.320, 35.700],
  ["M5", 61.860, 35.700],
  ["M5", 62.400, 35.700],
  ["M5", 62.940, 35.700],
  ["M5", 63.480, 35.700],
  ["M5", 64.020, 35.700],
  ["M5", 64.560, 35.700],
  ["M5", 65.100, 35.700],
  ["M5", 65.640, 35.700],
  ["M5", 66.180, 35.700],
  ["M5", 66.720, 35.700],
  ["M5", 67.260, 35.700],
  ["M5", 67.800, 35.700],
  ["M5", 68.340, 35.700],
  ["M5", 68.880, 35.700],
  ["M5", 69.420, 35.700],
  ["M5", 69.960, 35.700],
  ["M5", 70.500, 35.700],
  ["M5", 71.040, 35.700],
  ["M5", 71.580, 35.700],
  ["M5", 72.120, 35.700],
  ["M5", 72.660, 35.700],
  ["M5", 73.200, 35.700],
  ["M5", 73.740, 35.700],
  ["M5", 74.280, 35.700],
  ["M5", 74.820, 35.700],
  ["M5", 75.360, 35.700],
  ["M5", 75.900, 35.700],
  ["M5", 76.440, 35.700],
  ["M5", 76.980, 35.700],
  ["M5", 77.520, 35.700],
  ["M5", 78.060, 35.700],
  ["M5", 78.600, 35.700],
  ["M5", 79.140, 35.700],
  ["M5", 79.680, 35.700],
  ["M5", 80.220, 35.700],
  ["M5", 80.760, 35.700],
  ["M5", 81.300, 35.700],
  ["M5", 81.840, 35.700],
  ["M5", 82.380, 35.700],
  ["M5", 82.920, 35.700],
  ["M5", 83.460, 35.700],
  ["M5", 84.000, 35.700],
  ["M5", 84.540, 35.700],
  ["M5", 85.080, 35.700],
  ["M5", 85.620, 35.700],
  ["M5", 86.160, 35.700],
  ["M5", 87.780, 35.700],
  ["M5", 88.860, 35.700],
  ["M5", 93.180, 35.700],
  ["M5", 98.580, 35.700],
  ["M5", 103.980, 35.700],
  ["M5", 109.380, 35.700],
  ["M5", 114.780, 35.700],
  ["M5", 120.180, 35.700],
  ["M5", 122.880, 35.700],
  ["M5", 125.580, 35.700],
  ["M5", 126.660, 35.700],
  ["M5", 128.280, 35.700],
  ["M5", 1.380, 44.100],
  ["M5", 6.780, 44.100],
  ["M5", 12.180, 44.100],
  ["M5", 17.580, 44.100],
  ["M5", 22.980, 44.100],
  ["M5", 28.380, 44.100],
  ["M5", 33.780, 44.100],
  ["M5", 39.180, 44.100],
  ["M5", 40.260, 44.100],
  ["M5", 43.500, 44.100],
  ["M5", 44.040, 44.100],
  ["M5", 44.580, 44.100],
  ["M5", 45.120, 44.100],
  ["M5", 45.660, 44.100],
  ["M5", 46.200, 44.100],
  ["M5", 46.740, 44.100],
  ["M5", 47.280, 44.100],
  ["M5", 47.820, 44.100],
  ["M5", 48.360, 44.100],
  ["M5", 48.900, 44.100],
  ["M5", 49.980, 44.100],
  ["M5", 53.760, 44.100],
  ["M5", 54.300, 44.100],
  ["M5", 54.840, 44.100],
  ["M5", 55.380, 44.100],
  ["M5", 55.920, 44.100],
  ["M5", 56.460, 44.100],
  ["M5", 57.000, 44.100],
  ["M5", 57.540, 44.100],
  ["M5", 58.080, 44.100],
  ["M5", 58.620, 44.100],
  ["M5", 59.160, 44.100],
  ["M5", 59.700, 44.100],
  ["M5", 60.240, 44.100],
  ["M5", 60.780, 44.100],
  ["M5", 61.320, 44.100],
  ["M5", 61.860, 44.100],
  ["M5", 62.400, 44.100],
  ["M5", 62.940, 44.100],
  ["M5", 63.480, 44.100],
  ["M5", 64.020, 44.100],
  ["M5", 64.560, 44.100],
  ["M5", 65.100, 44.100],
  ["M5", 65.640, 44.100],
  ["M5", 66.180, 44.100],
  ["M5", 66.720, 44.100],
  ["M5", 67.260, 44.100],
  ["M5", 67.800, 44.100],
  ["M5", 68.340, 44.100],
  ["M5", 68.880, 44.100],
  ["M5", 69.420, 44.100],
  ["M5", 69.960, 44.100],
  ["M5", 70.500, 44.100],
  ["M5", 71.040, 44.100],
  ["M5", 71.580, 44.100],
  ["M5", 72.120, 44.100],
  ["M5", 72.660, 44.100],
  ["M5", 73.200, 44.100],
  ["M5", 73.740, 44.100],
  ["M5", 74.280, 44.100],
  ["M5", 74.820, 44.100],
  ["M5", 75.360, 44.100],
  ["M5", 75.900, 44.100],
  ["M5", 76.440, 44.100],
  ["M5", 76.980, 44.100],
  ["M5", 77.520, 44.100],
  ["M5", 78.060, 44.100],
  ["M5", 78.600, 44.100],
  ["M5", 79.140, 44.100],
  ["M5", 79.680, 44.100],
  ["M5", 80.220, 44.100],
  ["M5", 80.760, 44.100],
  ["M5", 81.300, 44.100],
  ["M5", 81.840, 44.100],
  ["M5", 82.380, 44.100],
  ["M5", 82.920, 44.100],
  ["M5", 83.460, 44.100],
  ["M5", 84.000, 44.100],
  ["M5", 84.540, 44.100],
  ["M5", 85.080, 44.100],
  ["M5", 85.620, 44.100],
  ["M5", 86.160, 44.100],
  ["M5", 87.780, 44.100],
  ["M5", 88.860, 44.100],
  ["M5", 93.180, 44.100],
  ["M5", 98.580, 44.100],
  ["M5", 103.980, 44.100],
  ["M5", 109.380, 44.100],
  ["M5", 114.780, 44.100],
  ["M5", 120.180, 44.100],
  ["M5", 122.880, 44.100],
  ["M5", 125.580, 44.100],
  ["M5", 126.660, 44.100],
  ["M5", 128.280, 44.100],
  ["M5", 1.380, 55.900],
  ["M5", 6.780, 55.900],
  ["M5", 12.180, 55.900],
  ["M5", 17.580, 55.900],
  ["M5", 22.980, 55.900],
  ["M5", 28.380, 55.900],
  ["M5", 33.780, 55.900],
  ["M5", 39.180, 55.900],
  ["M5", 40.260, 55.900],
  ["M5", 44.580, 55.900],
  ["M5", 49.980, 55.900],
  ["M5", 55.380, 55.900],
  ["M5", 60.780, 55.900],
  ["M5", 66.180, 55.900],
  ["M5", 71.580, 55.900],
  ["M5", 76.980, 55.900],
  ["M5", 82.380, 55.900],
  ["M5", 87.780, 55.900],
  ["M5", 88.860, 55.900],
  ["M5", 93.180, 55.900],
  ["M5", 98.580, 55.900],
  ["M5", 103.980, 55.900],
  ["M5", 109.380, 55.900],
  ["M5", 114.780, 55.900],
  ["M5", 120.180, 55.900],
  ["M5", 122.880, 55.900],
  ["M5", 125.580, 55.900],
  ["M5", 126.660, 55.900],
  ["M5", 128.280, 55.900],
  ["M5", 1.380, 69.900],
  ["M5", 6.780, 69.900],
  ["M5", 12.180, 69.900],
  ["M5", 17.580, 69.900],
  ["M5", 22.980, 69.900],
  ["M5", 28.380, 69.900],
  ["M5", 33.780, 69.900],
  ["M5", 39.180, 69.900],
  ["M5", 40.260, 69.900],
  ["M5", 44.580, 69.900],
  ["M5", 49.980, 69.900],
  ["M5", 55.380, 69.900],
  ["M5", 60.780, 69.900],
  ["M5", 66.180, 69.900],
  ["M5", 71.580, 69.900],
  ["M5", 76.980, 69.900],
  ["M5", 81.300, 69.900],
  ["M5", 81.840, 69.900],
  ["M5", 82.380, 69.900],
  ["M5", 82.920, 69.900],
  ["M5", 83.460, 69.900],
  ["M5", 84.000, 69.900],
  ["M5", 84.540, 69.900],
  ["M5", 85.080, 69.900],
  ["M5", 85.620, 69.900],
  ["M5", 86.160, 69.900],
  ["M5", 87.780, 69.900],
  ["M5", 88.860, 69.900],
  ["M5", 93.180, 69.900],
  ["M5", 98.580, 69.900],
  ["M5", 103.980, 69.900],
  ["M5", 109.380, 69.900],
  ["M5", 114.780, 69.900],
  ["M5", 120.180, 69.900],
  ["M5", 122.880, 69.900],
  ["M5", 125.580, 69.900],
  ["M5", 126.660, 69.900],
  ["M5", 128.280, 69.900]
]
