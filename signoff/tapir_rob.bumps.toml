# Bump feed points of the Tapir-ROB top, written by flow/tapir_rob/bumps.tcl
# for a die of 850.500 x 170.100 um. Do not edit: rerun the floorplan.
[power.sources]
VDD = [
  ["M9", 8.750, 4.050],
  ["M9", 8.750, 10.050],
  ["M9", 8.750, 16.050],
  ["M9", 12.750, 4.050],
  ["M9", 12.750, 10.050],
  ["M9", 12.750, 16.050],
  ["M9", 16.750, 4.050],
  ["M9", 16.750, 10.050],
  ["M9", 16.750, 16.050],
  ["M9", 8.750, 54.050],
  ["M9", 8.750, 60.050],
  ["M9", 8.750, 66.050],
  ["M9", 12.750, 54.050],
  ["M9", 12.750, 60.050],
  ["M9", 12.750, 66.050],
  ["M9", 16.750, 54.050],
  ["M9", 16.750, 60.050],
  ["M9", 16.750, 66.050],
  ["M9", 8.750, 104.050],
  ["M9", 8.750, 110.050],
  ["M9", 8.750, 116.050],
  ["M9", 12.750, 104.050],
  ["M9", 12.750, 110.050],
  ["M9", 12.750, 116.050],
  ["M9", 16.750, 104.050],
  ["M9", 16.750, 110.050],
  ["M9", 16.750, 116.050],
  ["M9", 8.750, 154.050],
  ["M9", 8.750, 160.050],
  ["M9", 8.750, 166.050],
  ["M9", 12.750, 154.050],
  ["M9", 12.750, 160.050],
  ["M9", 12.750, 166.050],
  ["M9", 16.750, 154.050],
  ["M9", 16.750, 160.050],
  ["M9", 16.750, 166.050],
  ["M9", 58.750, 4.050],
  ["M9", 58.750, 10.050],
  ["M9", 58.750, 16.050],
  ["M9", 62.750, 4.050],
  ["M9", 62.750, 10.050],
  ["M9", 62.750, 16.050],
  ["M9", 66.750, 4.050],
  ["M9", 66.750, 10.050],
  ["M9", 66.750, 16.050],
  ["M9", 58.750, 54.050],
  ["M9", 58.750, 60.050],
  ["M9", 58.750, 66.050],
  ["M9", 62.750, 54.050],
  ["M9", 62.750, 60.050],
  ["M9", 62.750, 66.050],
  ["M9", 66.750, 54.050],
  ["M9", 66.750, 60.050],
  ["M9", 66.750, 66.050],
  ["M9", 58.750, 104.050],
  ["M9", 58.750, 110.050],
  ["M9", 58.750, 116.050],
  ["M9", 62.750, 104.050],
  ["M9", 62.750, 110.050],
  ["M9", 62.750, 116.050],
  ["M9", 66.750, 104.050],
  ["M9", 66.750, 110.050],
  ["M9", 66.750, 116.050],
  ["M9", 58.750, 154.050],
  ["M9", 58.750, 160.050],
  ["M9", 58.750, 166.050],
  ["M9", 62.750, 154.050],
  ["M9", 62.750, 160.050],
  ["M9", 62.750, 166.050],
  ["M9", 66.750, 154.050],
  ["M9", 66.750, 160.050],
  ["M9", 66.750, 166.050],
  ["M9", 108.750, 4.050],
  ["M9", 108.750, 10.050],
  ["M9", 108.750, 16.050],
  ["M9", 112.750, 4.050],
  ["M9", 112.750, 10.050],
  ["M9", 112.750, 16.050],
  ["M9", 116.750, 4.050],
  ["M9", 116.750, 10.050],
  ["M9", 116.750, 16.050],
  ["M9", 108.750, 54.050],
  ["M9", 108.750, 60.050],
  ["M9", 108.750, 66.050],
  ["M9", 112.750, 54.050],
  ["M9", 112.750, 60.050],
  ["M9", 112.750, 66.050],
  ["M9", 116.750, 54.050],
  ["M9", 116.750, 60.050],
  ["M9", 116.750, 66.050],
  ["M9", 108.750, 104.050],
  ["M9", 108.750, 110.050],
  ["M9", 108.750, 116.050],
  ["M9", 112.750, 104.050],
  ["M9", 112.750, 110.050],
  ["M9", 112.750, 116.050],
  ["M9", 116.750, 104.050],
  ["M9", 116.750, 110.050],
  ["M9", 116.750, 116.050],
  ["M9", 108.750, 154.050],
  ["M9", 108.750, 160.050],
  ["M9", 108.750, 166.050],
  ["M9", 112.750, 154.050],
  ["M9", 112.750, 160.050],
  ["M9", 112.750, 166.050],
  ["M9", 116.750, 154.050],
  ["M9", 116.750, 160.050],
  ["M9", 116.750, 166.050],
  ["M9", 158.750, 4.050],
  ["M9", 158.750, 10.050],
  ["M9", 158.750, 16.050],
  ["M9", 162.750, 4.050],
  ["M9", 162.750, 10.050],
  ["M9", 162.750, 16.050],
  ["M9", 166.750, 4.050],
  ["M9", 166.750, 10.050],
  ["M9", 166.750, 16.050],
  ["M9", 158.750, 54.050],
  ["M9", 158.750, 60.050],
  ["M9", 158.750, 66.050],
  ["M9", 162.750, 54.050],
  ["M9", 162.750, 60.050],
  ["M9", 162.750, 66.050],
  ["M9", 166.750, 54.050],
  ["M9", 166.750, 60.050],
  ["M9", 166.750, 66.050],
  ["M9", 158.750, 104.050],
  ["M9", 158.750, 110.050],
  ["M9", 158.750, 116.050],
  ["M9", 162.750, 104.050],
  ["M9", 162.750, 110.050],
  ["M9", 162.750, 116.050],
  ["M9", 166.750, 104.050],
  ["M9", 166.750, 110.050],
  ["M9", 166.750, 116.050],
  ["M9", 158.750, 154.050],
  ["M9", 158.750, 160.050],
  ["M9", 158.750, 166.050],
  ["M9", 162.750, 154.050],
  ["M9", 162.750, 160.050],
  ["M9", 162.750, 166.050],
  ["M9", 166.750, 154.050],
  ["M9", 166.750, 160.050],
  ["M9", 166.750, 166.050],
  ["M9", 208.750, 4.050],
  ["M9", 208.750, 10.050],
  ["M9", 208.750, 16.050],
  ["M9", 212.750, 4.050],
  ["M9", 212.750, 10.050],
  ["M9", 212.750, 16.050],
  ["M9", 216.750, 4.050],
  ["M9", 216.750, 10.050],
  ["M9", 216.750, 16.050],
  ["M9", 208.750, 54.050],
  ["M9", 208.750, 60.050],
  ["M9", 208.750, 66.050],
  ["M9", 212.750, 54.050],
  ["M9", 212.750, 60.050],
  ["M9", 212.750, 66.050],
  ["M9", 216.750, 54.050],
  ["M9", 216.750, 60.050],
  ["M9", 216.750, 66.050],
  ["M9", 208.750, 104.050],
  ["M9", 208.750, 110.050],
  ["M9", 208.750, 116.050],
  ["M9", 212.750, 104.050],
  ["M9", 212.750, 110.050],
  ["M9", 212.750, 116.050],
  ["M9", 216.750, 104.050],
  ["M9", 216.750, 110.050],
  ["M9", 216.750, 116.050],
  ["M9", 208.750, 154.050],
  ["M9", 208.750, 160.050],
  ["M9", 208.750, 166.050],
  ["M9", 212.750, 154.050],
  ["M9", 212.750, 160.050],
  ["M9", 212.750, 166.050],
  ["M9", 216.750, 154.050],
  ["M9", 216.750, 160.050],
  ["M9", 216.750, 166.050],
  ["M9", 258.750, 4.050],
  ["M9", 258.750, 10.050],
  ["M9", 258.750, 16.050],
  ["M9", 262.750, 4.050],
  ["M9", 262.750, 10.050],
  ["M9", 262.750, 16.050],
  ["M9", 266.750, 4.050],
  ["M9", 266.750, 10.050],
  ["M9", 266.750, 16.050],
  ["M9", 258.750, 54.050],
  ["M9", 258.750, 60.050],
  ["M9", 258.750, 66.050],
  ["M9", 262.750, 54.050],
  ["M9", 262.750, 60.050],
  ["M9", 262.750, 66.050],
  ["M9", 266.750, 54.050],
  ["M9", 266.750, 60.050],
  ["M9", 266.750, 66.050],
  ["M9", 258.750, 104.050],
  ["M9", 258.750, 110.050],
  ["M9", 258.750, 116.050],
  ["M9", 262.750, 104.050],
  ["M9", 262.750, 110.050],
  ["M9", 262.750, 116.050],
  ["M9", 266.750, 104.050],
  ["M9", 266.750, 110.050],
  ["M9", 266.750, 116.050],
  ["M9", 258.750, 154.050],
  ["M9", 258.750, 160.050],
  ["M9", 258.750, 166.050],
  ["M9", 262.750, 154.050],
  ["M9", 262.750, 160.050],
  ["M9", 262.750, 166.050],
  ["M9", 266.750, 154.050],
  ["M9", 266.750, 160.050],
  ["M9", 266.750, 166.050],
  ["M9", 308.750, 4.050],
  ["M9", 308.750, 10.050],
  ["M9", 308.750, 16.050],
  ["M9", 312.750, 4.050],
  ["M9", 312.750, 10.050],
  ["M9", 312.750, 16.050],
  ["M9", 316.750, 4.050],
  ["M9", 316.750, 10.050],
  ["M9", 316.750, 16.050],
  ["M9", 308.750, 54.050],
  ["M9", 308.750, 60.050],
  ["M9", 308.750, 66.050],
  ["M9", 312.750, 54.050],
  ["M9", 312.750, 60.050],
  ["M9", 312.750, 66.050],
  ["M9", 316.750, 54.050],
  ["M9", 316.750, 60.050],
  ["M9", 316.750, 66.050],
  ["M9", 308.750, 104.050],
  ["M9", 308.750, 110.050],
  ["M9", 308.750, 116.050],
  ["M9", 312.750, 104.050],
  ["M9", 312.750, 110.050],
  ["M9", 312.750, 116.050],
  ["M9", 316.750, 104.050],
  ["M9", 316.750, 110.050],
  ["M9", 316.750, 116.050],
  ["M9", 308.750, 154.050],
  ["M9", 308.750, 160.050],
  ["M9", 308.750, 166.050],
  ["M9", 312.750, 154.050],
  ["M9", 312.750, 160.050],
  ["M9", 312.750, 166.050],
  ["M9", 316.750, 154.050],
  ["M9", 316.750, 160.050],
  ["M9", 316.750, 166.050],
  ["M9", 358.750, 4.050],
  ["M9", 358.750, 10.050],
  ["M9", 358.750, 16.050],
  ["M9", 362.750, 4.050],
  ["M9", 362.750, 10.050],
  ["M9", 362.750, 16.050],
  ["M9", 366.750, 4.050],
  ["M9", 366.750, 10.050],
  ["M9", 366.750, 16.050],
  ["M9", 358.750, 54.050],
  ["M9", 358.750, 60.050],
  ["M9", 358.750, 66.050],
  ["M9", 362.750, 54.050],
  ["M9", 362.750, 60.050],
  ["M9", 362.750, 66.050],
  ["M9", 366.750, 54.050],
  ["M9", 366.750, 60.050],
  ["M9", 366.750, 66.050],
  ["M9", 358.750, 104.050],
  ["M9", 358.750, 110.050],
  ["M9", 358.750, 116.050],
  ["M9", 362.750, 104.050],
  ["M9", 362.750, 110.050],
  ["M9", 362.750, 116.050],
  ["M9", 366.750, 104.050],
  ["M9", 366.750, 110.050],
  ["M9", 366.750, 116.050],
  ["M9", 358.750, 154.050],
  ["M9", 358.750, 160.050],
  ["M9", 358.750, 166.050],
  ["M9", 362.750, 154.050],
  ["M9", 362.750, 160.050],
  ["M9", 362.750, 166.050],
  ["M9", 366.750, 154.050],
  ["M9", 366.750, 160.050],
  ["M9", 366.750, 166.050],
  ["M9", 408.750, 4.050],
  ["M9", 408.750, 10.050],
  ["M9", 408.750, 16.050],
  ["M9", 412.750, 4.050],
  ["M9", 412.750, 10.050],
  ["M9", 412.750, 16.050],
  ["M9", 416.750, 4.050],
  ["M9", 416.750, 10.050],
  ["M9", 416.750, 16.050],
  ["M9", 408.750, 54.050],
  ["M9", 408.750, 60.050],
  ["M9", 408.750, 66.050],
  ["M9", 412.750, 54.050],
  ["M9", 412.750, 60.050],
  ["M9", 412.750, 66.050],
  ["M9", 416.750, 54.050],
  ["M9", 416.750, 60.050],
  ["M9", 416.750, 66.050],
  ["M9", 408.750, 104.050],
  ["M9", 408.750, 110.050],
  ["M9", 408.750, 116.050],
  ["M9", 412.750, 104.050],
  ["M9", 412.750, 110.050],
  ["M9", 412.750, 116.050],
  ["M9", 416.750, 104.050],
  ["M9", 416.750, 110.050],
  ["M9", 416.750, 116.050],
  ["M9", 408.750, 154.050],
  ["M9", 408.750, 160.050],
  ["M9", 408.750, 166.050],
  ["M9", 412.750, 154.050],
  ["M9", 412.750, 160.050],
  ["M9", 412.750, 166.050],
  ["M9", 416.750, 154.050],
  ["M9", 416.750, 160.050],
  ["M9", 416.750, 166.050],
  ["M9", 458.750, 4.050],
  ["M9", 458.750, 10.050],
  ["M9", 458.750, 16.050],
  ["M9", 462.750, 4.050],
  ["M9", 462.750, 10.050],
  ["M9", 462.750, 16.050],
  ["M9", 466.750, 4.050],
  ["M9", 466.750, 10.050],
  ["M9", 466.750, 16.050],
  ["M9", 458.750, 54.050],
  ["M9", 458.750, 60.050],
  ["M9", 458.750, 66.050],
  ["M9", 462.750, 54.050],
  ["M9", 462.750, 60.050],
  ["M9", 462.750, 66.050],
  ["M9", 466.750, 54.050],
  ["M9", 466.750, 60.050],
  ["M9", 466.750, 66.050],
  ["M9", 458.750, 104.050],
  ["M9", 458.750, 110.050],
  ["M9", 458.750, 116.050],
  ["M9", 462.750, 104.050],
  ["M9", 462.750, 110.050],
  ["M9", 462.750, 116.050],
  ["M9", 466.750, 104.050],
  ["M9", 466.750, 110.050],
  ["M9", 466.750, 116.050],
  ["M9", 458.750, 154.050],
  ["M9", 458.750, 160.050],
  ["M9", 458.750, 166.050],
  ["M9", 462.750, 154.050],
  ["M9", 462.750, 160.050],
  ["M9", 462.750, 166.050],
  ["M9", 466.750, 154.050],
  ["M9", 466.750, 160.050],
  ["M9", 466.750, 166.050],
  ["M9", 508.750, 4.050],
  ["M9", 508.750, 10.050],
  ["M9", 508.750, 16.050],
  ["M9", 512.750, 4.050],
  ["M9", 512.750, 10.050],
  ["M9", 512.750, 16.050],
  ["M9", 516.750, 4.050],
  ["M9", 516.750, 10.050],
  ["M9", 516.750, 16.050],
  ["M9", 508.750, 54.050],
  ["M9", 508.750, 60.050],
  ["M9", 508.750, 66.050],
  ["M9", 512.750, 54.050],
  ["M9", 512.750, 60.050],
  ["M9", 512.750, 66.050],
  ["M9", 516.750, 54.050],
  ["M9", 516.750, 60.050],
  ["M9", 516.750, 66.050],
  ["M9", 508.750, 104.050],
  ["M9", 508.750, 110.050],
  ["M9", 508.750, 116.050],
  ["M9", 512.750, 104.050],
  ["M9", 512.750, 110.050],
  ["M9", 512.750, 116.050],
  ["M9", 516.750, 104.050],
  ["M9", 516.750, 110.050],
  ["M9", 516.750, 116.050],
  ["M9", 508.750, 154.050],
  ["M9", 508.750, 160.050],
  ["M9", 508.750, 166.050],
  ["M9", 512.750, 154.050],
  ["M9", 512.750, 160.050],
  ["M9", 512.750, 166.050],
  ["M9", 516.750, 154.050],
  ["M9", 516.750, 160.050],
  ["M9", 516.750, 166.050],
  ["M9", 558.750, 4.050],
  ["M9", 558.750, 10.050],
  ["M9", 558.750, 16.050],
  ["M9", 562.750, 4.050],
  ["M9", 562.750, 10.050],
  ["M9", 562.750, 16.050],
  ["M9", 566.750, 4.050],
  ["M9", 566.750, 10.050],
  ["M9", 566.750, 16.050],
  ["M9", 558.750, 54.050],
  ["M9", 558.750, 60.050],
  ["M9", 558.750, 66.050],
  ["M9", 562.750, 54.050],
  ["M9", 562.750, 60.050],
  ["M9", 562.750, 66.050],
  ["M9", 566.750, 54.050],
  ["M9", 566.750, 60.050],
  ["M9", 566.750, 66.050],
  ["M9", 558.750, 104.050],
  ["M9", 558.750, 110.050],
  ["M9", 558.750, 116.050],
  ["M9", 562.750, 104.050],
  ["M9", 562.750, 110.050],
  ["M9", 562.750, 116.050],
  ["M9", 566.750, 104.050],
  ["M9", 566.750, 110.050],
  ["M9", 566.750, 116.050],
  ["M9", 558.750, 154.050],
  ["M9", 558.750, 160.050],
  ["M9", 558.750, 166.050],
  ["M9", 562.750, 154.050],
  ["M9", 562.750, 160.050],
  ["M9", 562.750, 166.050],
  ["M9", 566.750, 154.050],
  ["M9", 566.750, 160.050],
  ["M9", 566.750, 166.050],
  ["M9", 608.750, 4.050],
  ["M9", 608.750, 10.050],
  ["M9", 608.750, 16.050],
  ["M9", 612.750, 4.050],
  ["M9", 612.750, 10.050],
  ["M9", 612.750, 16.050],
  ["M9", 616.750, 4.050],
  ["M9", 616.750, 10.050],
  ["M9", 616.750, 16.050],
  ["M9", 608.750, 54.050],
  ["M9", 608.750, 60.050],
  ["M9", 608.750, 66.050],
  ["M9", 612.750, 54.050],
  ["M9", 612.750, 60.050],
  ["M9", 612.750, 66.050],
  ["M9", 616.750, 54.050],
  ["M9", 616.750, 60.050],
  ["M9", 616.750, 66.050],
  ["M9", 608.750, 104.050],
  ["M9", 608.750, 110.050],
  ["M9", 608.750, 116.050],
  ["M9", 612.750, 104.050],
  ["M9", 612.750, 110.050],
  ["M9", 612.750, 116.050],
  ["M9", 616.750, 104.050],
  ["M9", 616.750, 110.050],
  ["M9", 616.750, 116.050],
  ["M9", 608.750, 154.050],
  ["M9", 608.750, 160.050],
  ["M9", 608.750, 166.050],
  ["M9", 612.750, 154.050],
  ["M9", 612.750, 160.050],
  ["M9", 612.750, 166.050],
  ["M9", 616.750, 154.050],
  ["M9", 616.750, 160.050],
  ["M9", 616.750, 166.050],
  ["M9", 658.750, 4.050],
  ["M9", 658.750, 10.050],
  ["M9", 658.750, 16.050],
  ["M9", 662.750, 4.050],
  ["M9", 662.750, 10.050],
  ["M9", 662.750, 16.050],
  ["M9", 666.750, 4.050],
  ["M9", 666.750, 10.050],
  ["M9", 666.750, 16.050],
  ["M9", 658.750, 54.050],
  ["M9", 658.750, 60.050],
  ["M9", 658.750, 66.050],
  ["M9", 662.750, 54.050],
  ["M9", 662.750, 60.050],
  ["M9", 662.750, 66.050],
  ["M9", 666.750, 54.050],
  ["M9", 666.750, 60.050],
  ["M9", 666.750, 66.050],
  ["M9", 658.750, 104.050],
  ["M9", 658.750, 110.050],
  ["M9", 658.750, 116.050],
  ["M9", 662.750, 104.050],
  ["M9", 662.750, 110.050],
  ["M9", 662.750, 116.050],
  ["M9", 666.750, 104.050],
  ["M9", 666.750, 110.050],
  ["M9", 666.750, 116.050],
  ["M9", 658.750, 154.050],
  ["M9", 658.750, 160.050],
  ["M9", 658.750, 166.050],
  ["M9", 662.750, 154.050],
  ["M9", 662.750, 160.050],
  ["M9", 662.750, 166.050],
  ["M9", 666.750, 154.050],
  ["M9", 666.750, 160.050],
  ["M9", 666.750, 166.050],
  ["M9", 708.750, 4.050],
  ["M9", 708.750, 10.050],
  ["M9", 708.750, 16.050],
  ["M9", 712.750, 4.050],
  ["M9", 712.750, 10.050],
  ["M9", 712.750, 16.050],
  ["M9", 716.750, 4.050],
  ["M9", 716.750, 10.050],
  ["M9", 716.750, 16.050],
  ["M9", 708.750, 54.050],
  ["M9", 708.750, 60.050],
  ["M9", 708.750, 66.050],
  ["M9", 712.750, 54.050],
  ["M9", 712.750, 60.050],
  ["M9", 712.750, 66.050],
  ["M9", 716.750, 54.050],
  ["M9", 716.750, 60.050],
  ["M9", 716.750, 66.050],
  ["M9", 708.750, 104.050],
  ["M9", 708.750, 110.050],
  ["M9", 708.750, 116.050],
  ["M9", 712.750, 104.050],
  ["M9", 712.750, 110.050],
  ["M9", 712.750, 116.050],
  ["M9", 716.750, 104.050],
  ["M9", 716.750, 110.050],
  ["M9", 716.750, 116.050],
  ["M9", 708.750, 154.050],
  ["M9", 708.750, 160.050],
  ["M9", 708.750, 166.050],
  ["M9", 712.750, 154.050],
  ["M9", 712.750, 160.050],
  ["M9", 712.750, 166.050],
  ["M9", 716.750, 154.050],
  ["M9", 716.750, 160.050],
  ["M9", 716.750, 166.050],
  ["M9", 758.750, 4.050],
  ["M9", 758.750, 10.050],
  ["M9", 758.750, 16.050],
  ["M9", 762.750, 4.050],
  ["M9", 762.750, 10.050],
  ["M9", 762.750, 16.050],
  ["M9", 766.750, 4.050],
  ["M9", 766.750, 10.050],
  ["M9", 766.750, 16.050],
  ["M9", 758.750, 54.050],
  ["M9", 758.750, 60.050],
  ["M9", 758.750, 66.050],
  ["M9", 762.750, 54.050],
  ["M9", 762.750, 60.050],
  ["M9", 762.750, 66.050],
  ["M9", 766.750, 54.050],
  ["M9", 766.750, 60.050],
  ["M9", 766.750, 66.050],
  ["M9", 758.750, 104.050],
  ["M9", 758.750, 110.050],
  ["M9", 758.750, 116.050],
  ["M9", 762.750, 104.050],
  ["M9", 762.750, 110.050],
  ["M9", 762.750, 116.050],
  ["M9", 766.750, 104.050],
  ["M9", 766.750, 110.050],
  ["M9", 766.750, 116.050],
  ["M9", 758.750, 154.050],
  ["M9", 758.750, 160.050],
  ["M9", 758.750, 166.050],
  ["M9", 762.750, 154.050],
  ["M9", 762.750, 160.050],
  ["M9", 762.750, 166.050],
  ["M9", 766.750, 154.050],
  ["M9", 766.750, 160.050],
  ["M9", 766.750, 166.050],
  ["M9", 808.750, 4.050],
  ["M9", 808.750, 10.050],
  ["M9", 808.750, 16.050],
  ["M9", 812.750, 4.050],
  ["M9", 812.750, 10.050],
  ["M9", 812.750, 16.050],
  ["M9", 816.750, 4.050],
  ["M9", 816.750, 10.050],
  ["M9", 816.750, 16.050],
  ["M9", 808.750, 54.050],
  ["M9", 808.750, 60.050],
  ["M9", 808.750, 66.050],
  ["M9", 812.750, 54.050],
  ["M9", 812.750, 60.050],
  ["M9", 812.750, 66.050],
  ["M9", 816.750, 54.050],
  ["M9", 816.750, 60.050],
  ["M9", 816.750, 66.050],
  ["M9", 808.750, 104.050],
  ["M9", 808.750, 110.050],
  ["M9", 808.750, 116.050],
  ["M9", 812.750, 104.050],
  ["M9", 812.750, 110.050],
  ["M9", 812.750, 116.050],
  ["M9", 816.750, 104.050],
  ["M9", 816.750, 110.050],
  ["M9", 816.750, 116.050],
  ["M9", 808.750, 154.050],
  ["M9", 808.750, 160.050],
  ["M9", 808.750, 166.050],
  ["M9", 812.750, 154.050],
  ["M9", 812.750, 160.050],
  ["M9", 812.750, 166.050],
  ["M9", 816.750, 154.050],
  ["M9", 816.750, 160.050],
  ["M9", 816.750, 166.050]
]
VSS = [
  ["M9", 33.750, 29.050],
  ["M9", 33.750, 35.050],
  ["M9", 33.750, 41.050],
  ["M9", 37.750, 29.050],
  ["M9", 37.750, 35.050],
  ["M9", 37.750, 41.050],
  ["M9", 41.750, 29.050],
  ["M9", 41.750, 35.050],
  ["M9", 41.750, 41.050],
  ["M9", 33.750, 79.050],
  ["M9", 33.750, 85.050],
  ["M9", 33.750, 91.050],
  ["M9", 37.750, 79.050],
  ["M9", 37.750, 85.050],
  ["M9", 37.750, 91.050],
  ["M9", 41.750, 79.050],
  ["M9", 41.750, 85.050],
  ["M9", 41.750, 91.050],
  ["M9", 33.750, 129.050],
  ["M9", 33.750, 135.050],
  ["M9", 33.750, 141.050],
  ["M9", 37.750, 129.050],
  ["M9", 37.750, 135.050],
  ["M9", 37.750, 141.050],
  ["M9", 41.750, 129.050],
  ["M9", 41.750, 135.050],
  ["M9", 41.750, 141.050],
  ["M9", 83.750, 29.050],
  ["M9", 83.750, 35.050],
  ["M9", 83.750, 41.050],
  ["M9", 87.750, 29.050],
  ["M9", 87.750, 35.050],
  ["M9", 87.750, 41.050],
  ["M9", 91.750, 29.050],
  ["M9", 91.750, 35.050],
  ["M9", 91.750, 41.050],
  ["M9", 83.750, 79.050],
  ["M9", 83.750, 85.050],
  ["M9", 83.750, 91.050],
  ["M9", 87.750, 79.050],
  ["M9", 87.750, 85.050],
  ["M9", 87.750, 91.050],
  ["M9", 91.750, 79.050],
  ["M9", 91.750, 85.050],
  ["M9", 91.750, 91.050],
  ["M9", 83.750, 129.050],
  ["M9", 83.750, 135.050],
  ["M9", 83.750, 141.050],
  ["M9", 87.750, 129.050],
  ["M9", 87.750, 135.050],
  ["M9", 87.750, 141.050],
  ["M9", 91.750, 129.050],
  ["M9", 91.750, 135.050],
  ["M9", 91.750, 141.050],
  ["M9", 133.750, 29.050],
  ["M9", 133.750, 35.050],
  ["M9", 133.750, 41.050],
  ["M9", 137.750, 29.050],
  ["M9", 137.750, 35.050],
  ["M9", 137.750, 41.050],
  ["M9", 141.750, 29.050],
  ["M9", 141.750, 35.050],
  ["M9", 141.750, 41.050],
  ["M9", 133.750, 79.050],
  ["M9", 133.750, 85.050],
  ["M9", 133.750, 91.050],
  ["M9", 137.750, 79.050],
  ["M9", 137.750, 85.050],
  ["M9", 137.750, 91.050],
  ["M9", 141.750, 79.050],
  ["M9", 141.750, 85.050],
  ["M9", 141.750, 91.050],
  ["M9", 133.750, 129.050],
  ["M9", 133.750, 135.050],
  ["M9", 133.750, 141.050],
  ["M9", 137.750, 129.050],
  ["M9", 137.750, 135.050],
  ["M9", 137.750, 141.050],
  ["M9", 141.750, 129.050],
  ["M9", 141.750, 135.050],
  ["M9", 141.750, 141.050],
  ["M9", 183.750, 29.050],
  ["M9", 183.750, 35.050],
  ["M9", 183.750, 41.050],
  ["M9", 187.750, 29.050],
  ["M9", 187.750, 35.050],
  ["M9", 187.750, 41.050],
  ["M9", 191.750, 29.050],
  ["M9", 191.750, 35.050],
  ["M9", 191.750, 41.050],
  ["M9", 183.750, 79.050],
  ["M9", 183.750, 85.050],
  ["M9", 183.750, 91.050],
  ["M9", 187.750, 79.050],
  ["M9", 187.750, 85.050],
  ["M9", 187.750, 91.050],
  ["M9", 191.750, 79.050],
  ["M9", 191.750, 85.050],
  ["M9", 191.750, 91.050],
  ["M9", 183.750, 129.050],
  ["M9", 183.750, 135.050],
  ["M9", 183.750, 141.050],
  ["M9", 187.750, 129.050],
  ["M9", 187.750, 135.050],
  ["M9", 187.750, 141.050],
  ["M9", 191.750, 129.050],
  ["M9", 191.750, 135.050],
  ["M9", 191.750, 141.050],
  ["M9", 233.750, 29.050],
  ["M9", 233.750, 35.050],
  ["M9", 233.750, 41.050],
  ["M9", 237.750, 29.050],
  ["M9", 237.750, 35.050],
  ["M9", 237.750, 41.050],
  ["M9", 241.750, 29.050],
  ["M9", 241.750, 35.050],
  ["M9", 241.750, 41.050],
  ["M9", 233.750, 79.050],
  ["M9", 233.750, 85.050],
  ["M9", 233.750, 91.050],
  ["M9", 237.750, 79.050],
  ["M9", 237.750, 85.050],
  ["M9", 237.750, 91.050],
  ["M9", 241.750, 79.050],
  ["M9", 241.750, 85.050],
  ["M9", 241.750, 91.050],
  ["M9", 233.750, 129.050],
  ["M9", 233.750, 135.050],
  ["M9", 233.750, 141.050],
  ["M9", 237.750, 129.050],
  ["M9", 237.750, 135.050],
  ["M9", 237.750, 141.050],
  ["M9", 241.750, 129.050],
  ["M9", 241.750, 135.050],
  ["M9", 241.750, 141.050],
  ["M9", 283.750, 29.050],
  ["M9", 283.750, 35.050],
  ["M9", 283.750, 41.050],
  ["M9", 287.750, 29.050],
  ["M9", 287.750, 35.050],
  ["M9", 287.750, 41.050],
  ["M9", 291.750, 29.050],
  ["M9", 291.750, 35.050],
  ["M9", 291.750, 41.050],
  ["M9", 283.750, 79.050],
  ["M9", 283.750, 85.050],
  ["M9", 283.750, 91.050],
  ["M9", 287.750, 79.050],
  ["M9", 287.750, 85.050],
  ["M9", 287.750, 91.050],
  ["M9", 291.750, 79.050],
  ["M9", 291.750, 85.050],
  ["M9", 291.750, 91.050],
  ["M9", 283.750, 129.050],
  ["M9", 283.750, 135.050],
  ["M9", 283.750, 141.050],
  ["M9", 287.750, 129.050],
  ["M9", 287.750, 135.050],
  ["M9", 287.750, 141.050],
  ["M9", 291.750, 129.050],
  ["M9", 291.750, 135.050],
  ["M9", 291.750, 141.050],
  ["M9", 333.750, 29.050],
  ["M9", 333.750, 35.050],
  ["M9", 333.750, 41.050],
  ["M9", 337.750, 29.050],
  ["M9", 337.750, 35.050],
  ["M9", 337.750, 41.050],
  ["M9", 341.750, 29.050],
  ["M9", 341.750, 35.050],
  ["M9", 341.750, 41.050],
  ["M9", 333.750, 79.050],
  ["M9", 333.750, 85.050],
  ["M9", 333.750, 91.050],
  ["M9", 337.750, 79.050],
  ["M9", 337.750, 85.050],
  ["M9", 337.750, 91.050],
  ["M9", 341.750, 79.050],
  ["M9", 341.750, 85.050],
  ["M9", 341.750, 91.050],
  ["M9", 333.750, 129.050],
  ["M9", 333.750, 135.050],
  ["M9", 333.750, 141.050],
  ["M9", 337.750, 129.050],
  ["M9", 337.750, 135.050],
  ["M9", 337.750, 141.050],
  ["M9", 341.750, 129.050],
  ["M9", 341.750, 135.050],
  ["M9", 341.750, 141.050],
  ["M9", 383.750, 29.050],
  ["M9", 383.750, 35.050],
  ["M9", 383.750, 41.050],
  ["M9", 387.750, 29.050],
  ["M9", 387.750, 35.050],
  ["M9", 387.750, 41.050],
  ["M9", 391.750, 29.050],
  ["M9", 391.750, 35.050],
  ["M9", 391.750, 41.050],
  ["M9", 383.750, 79.050],
  ["M9", 383.750, 85.050],
  ["M9", 383.750, 91.050],
  ["M9", 387.750, 79.050],
  ["M9", 387.750, 85.050],
  ["M9", 387.750, 91.050],
  ["M9", 391.750, 79.050],
  ["M9", 391.750, 85.050],
  ["M9", 391.750, 91.050],
  ["M9", 383.750, 129.050],
  ["M9", 383.750, 135.050],
  ["M9", 383.750, 141.050],
  ["M9", 387.750, 129.050],
  ["M9", 387.750, 135.050],
  ["M9", 387.750, 141.050],
  ["M9", 391.750, 129.050],
  ["M9", 391.750, 135.050],
  ["M9", 391.750, 141.050],
  ["M9", 433.750, 29.050],
  ["M9", 433.750, 35.050],
  ["M9", 433.750, 41.050],
  ["M9", 437.750, 29.050],
  ["M9", 437.750, 35.050],
  ["M9", 437.750, 41.050],
  ["M9", 441.750, 29.050],
  ["M9", 441.750, 35.050],
  ["M9", 441.750, 41.050],
  ["M9", 433.750, 79.050],
  ["M9", 433.750, 85.050],
  ["M9", 433.750, 91.050],
  ["M9", 437.750, 79.050],
  ["M9", 437.750, 85.050],
  ["M9", 437.750, 91.050],
  ["M9", 441.750, 79.050],
  ["M9", 441.750, 85.050],
  ["M9", 441.750, 91.050],
  ["M9", 433.750, 129.050],
  ["M9", 433.750, 135.050],
  ["M9", 433.750, 141.050],
  ["M9", 437.750, 129.050],
  ["M9", 437.750, 135.050],
  ["M9", 437.750, 141.050],
  ["M9", 441.750, 129.050],
  ["M9", 441.750, 135.050],
  ["M9", 441.750, 141.050],
  ["M9", 483.750, 29.050],
  ["M9", 483.750, 35.050],
  ["M9", 483.750, 41.050],
  ["M9", 487.750, 29.050],
  ["M9", 487.750, 35.050],
  ["M9", 487.750, 41.050],
  ["M9", 491.750, 29.050],
  ["M9", 491.750, 35.050],
  ["M9", 491.750, 41.050],
  ["M9", 483.750, 79.050],
  ["M9", 483.750, 85.050],
  ["M9", 483.750, 91.050],
  ["M9", 487.750, 79.050],
  ["M9", 487.750, 85.050],
  ["M9", 487.750, 91.050],
  ["M9", 491.750, 79.050],
  ["M9", 491.750, 85.050],
  ["M9", 491.750, 91.050],
  ["M9", 483.750, 129.050],
  ["M9", 483.750, 135.050],
  ["M9", 483.750, 141.050],
  ["M9", 487.750, 129.050],
  ["M9", 487.750, 135.050],
  ["M9", 487.750, 141.050],
  ["M9", 491.750, 129.050],
  ["M9", 491.750, 135.050],
  ["M9", 491.750, 141.050],
  ["M9", 533.750, 29.050],
  ["M9", 533.750, 35.050],
  ["M9", 533.750, 41.050],
  ["M9", 537.750, 29.050],
  ["M9", 537.750, 35.050],
  ["M9", 537.750, 41.050],
  ["M9", 541.750, 29.050],
  ["M9", 541.750, 35.050],
  ["M9", 541.750, 41.050],
  ["M9", 533.750, 79.050],
  ["M9", 533.750, 85.050],
  ["M9", 533.750, 91.050],
  ["M9", 537.750, 79.050],
  ["M9", 537.750, 85.050],
  ["M9", 537.750, 91.050],
  ["M9", 541.750, 79.050],
  ["M9", 541.750, 85.050],
  ["M9", 541.750, 91.050],
  ["M9", 533.750, 129.050],
  ["M9", 533.750, 135.050],
  ["M9", 533.750, 141.050],
  ["M9", 537.750, 129.050],
  ["M9", 537.750, 135.050],
  ["M9", 537.750, 141.050],
  ["M9", 541.750, 129.050],
  ["M9", 541.750, 135.050],
  ["M9", 541.750, 141.050],
  ["M9", 583.750, 29.050],
  ["M9", 583.750, 35.050],
  ["M9", 583.750, 41.050],
  ["M9", 587.750, 29.050],
  ["M9", 587.750, 35.050],
  ["M9", 587.750, 41.050],
  ["M9", 591.750, 29.050],
  ["M9", 591.750, 35.050],
  ["M9", 591.750, 41.050],
  ["M9", 583.750, 79.050],
  ["M9", 583.750, 85.050],
  ["M9", 583.750, 91.050],
  ["M9", 587.750, 79.050],
  ["M9", 587.750, 85.050],
  ["M9", 587.750, 91.050],
  ["M9", 591.750, 79.050],
  ["M9", 591.750, 85.050],
  ["M9", 591.750, 91.050],
  ["M9", 583.750, 129.050],
  ["M9", 583.750, 135.050],
  ["M9", 583.750, 141.050],
  ["M9", 587.750, 129.050],
  ["M9", 587.750, 135.050],
  ["M9", 587.750, 141.050],
  ["M9", 591.750, 129.050],
  ["M9", 591.750, 135.050],
  ["M9", 591.750, 141.050],
  ["M9", 633.750, 29.050],
  ["M9", 633.750, 35.050],
  ["M9", 633.750, 41.050],
  ["M9", 637.750, 29.050],
  ["M9", 637.750, 35.050],
  ["M9", 637.750, 41.050],
  ["M9", 641.750, 29.050],
  ["M9", 641.750, 35.050],
  ["M9", 641.750, 41.050],
  ["M9", 633.750, 79.050],
  ["M9", 633.750, 85.050],
  ["M9", 633.750, 91.050],
  ["M9", 637.750, 79.050],
  ["M9", 637.750, 85.050],
  ["M9", 637.750, 91.050],
  ["M9", 641.750, 79.050],
  ["M9", 641.750, 85.050],
  ["M9", 641.750, 91.050],
  ["M9", 633.750, 129.050],
  ["M9", 633.750, 135.050],
  ["M9", 633.750, 141.050],
  ["M9", 637.750, 129.050],
  ["M9", 637.750, 135.050],
  ["M9", 637.750, 141.050],
  ["M9", 641.750, 129.050],
  ["M9", 641.750, 135.050],
  ["M9", 641.750, 141.050],
  ["M9", 683.750, 29.050],
  ["M9", 683.750, 35.050],
  ["M9", 683.750, 41.050],
  ["M9", 687.750, 29.050],
  ["M9", 687.750, 35.050],
  ["M9", 687.750, 41.050],
  ["M9", 691.750, 29.050],
  ["M9", 691.750, 35.050],
  ["M9", 691.750, 41.050],
  ["M9", 683.750, 79.050],
  ["M9", 683.750, 85.050],
  ["M9", 683.750, 91.050],
  ["M9", 687.750, 79.050],
  ["M9", 687.750, 85.050],
  ["M9", 687.750, 91.050],
  ["M9", 691.750, 79.050],
  ["M9", 691.750, 85.050],
  ["M9", 691.750, 91.050],
  ["M9", 683.750, 129.050],
  ["M9", 683.750, 135.050],
  ["M9", 683.750, 141.050],
  ["M9", 687.750, 129.050],
  ["M9", 687.750, 135.050],
  ["M9", 687.750, 141.050],
  ["M9", 691.750, 129.050],
  ["M9", 691.750, 135.050],
  ["M9", 691.750, 141.050],
  ["M9", 733.750, 29.050],
  ["M9", 733.750, 35.050],
  ["M9", 733.750, 41.050],
  ["M9", 737.750, 29.050],
  ["M9", 737.750, 35.050],
  ["M9", 737.750, 41.050],
  ["M9", 741.750, 29.050],
  ["M9", 741.750, 35.050],
  ["M9", 741.750, 41.050],
  ["M9", 733.750, 79.050],
  ["M9", 733.750, 85.050],
  ["M9", 733.750, 91.050],
  ["M9", 737.750, 79.050],
  ["M9", 737.750, 85.050],
  ["M9", 737.750, 91.050],
  ["M9", 741.750, 79.050],
  ["M9", 741.750, 85.050],
  ["M9", 741.750, 91.050],
  ["M9", 733.750, 129.050],
  ["M9", 733.750, 135.050],
  ["M9", 733.750, 141.050],
  ["M9", 737.750, 129.050],
  ["M9", 737.750, 135.050],
  ["M9", 737.750, 141.050],
  ["M9", 741.750, 129.050],
  ["M9", 741.750, 135.050],
  ["M9", 741.750, 141.050],
  ["M9", 783.750, 29.050],
  ["M9", 783.750, 35.050],
  ["M9", 783.750, 41.050],
  ["M9", 787.750, 29.050],
  ["M9", 787.750, 35.050],
  ["M9", 787.750, 41.050],
  ["M9", 791.750, 29.050],
  ["M9", 791.750, 35.050],
  ["M9", 791.750, 41.050],
  ["M9", 783.750, 79.050],
  ["M9", 783.750, 85.050],
  ["M9", 783.750, 91.050],
  ["M9", 787.750, 79.050],
  ["M9", 787.750, 85.050],
  ["M9", 787.750, 91.050],
  ["M9", 791.750, 79.050],
  ["M9", 791.750, 85.050],
  ["M9", 791.750, 91.050],
  ["M9", 783.750, 129.050],
  ["M9", 783.750, 135.050],
  ["M9", 783.750, 141.050],
  ["M9", 787.750, 129.050],
  ["M9", 787.750, 135.050],
  ["M9", 787.750, 141.050],
  ["M9", 791.750, 129.050],
  ["M9", 791.750, 135.050],
  ["M9", 791.750, 141.050],
  ["M9", 833.750, 29.050],
  ["M9", 833.750, 35.050],
  ["M9", 833.750, 41.050],
  ["M9", 837.750, 29.050],
  ["M9", 837.750, 35.050],
  ["M9", 837.750, 41.050],
  ["M9", 841.750, 29.050],
  ["M9", 841.750, 35.050],
  ["M9", 841.750, 41.050],
  ["M9", 833.750, 79.050],
  ["M9", 833.750, 85.050],
  ["M9", 833.750, 91.050],
  ["M9", 837.750, 79.050],
  ["M9", 837.750, 85.050],
  ["M9", 837.750, 91.050],
  ["M9", 841.750, 79.050],
  ["M9", 841.750, 85.050],
  ["M9", 841.750, 91.050],
  ["M9", 833.750, 129.050],
  ["M9", 833.750, 135.050],
  ["M9", 833.750, 141.050],
  ["M9", 837.750, 129.050],
  ["M9", 837.750, 135.050],
  ["M9", 837.750, 141.050],
  ["M9", 841.750, 129.050],
  ["M9", 841.750, 135.050],
  ["M9", 841.750, 141.050]
]
