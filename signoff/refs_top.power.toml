# bump feed points of refs_top for sign-off's drop analysis, written by flow/refs_top/pdn.tcl
[power.sources]
VDD = [
  ["M9", 21.947, 8.560],
  ["M9", 21.947, 13.560],
  ["M9", 21.947, 18.560],
  ["M9", 11.947, 8.560],
  ["M9", 11.947, 13.560],
  ["M9", 11.947, 18.560],
  ["M9", 21.947, 108.560],
  ["M9", 21.947, 113.560],
  ["M9", 21.947, 118.560],
  ["M9", 11.947, 108.560],
  ["M9", 11.947, 113.560],
  ["M9", 11.947, 118.560],
  ["M9", 71.947, 58.560],
  ["M9", 71.947, 63.560],
  ["M9", 71.947, 68.560],
  ["M9", 61.947, 58.560],
  ["M9", 61.947, 63.560],
  ["M9", 61.947, 68.560],
  ["M9", 71.947, 158.560],
  ["M9", 71.947, 163.560],
  ["M9", 71.947, 168.560],
  ["M9", 61.947, 158.560],
  ["M9", 61.947, 163.560],
  ["M9", 61.947, 168.560],
  ["M9", 121.947, 8.560],
  ["M9", 121.947, 13.560],
  ["M9", 121.947, 18.560],
  ["M9", 111.947, 8.560],
  ["M9", 111.947, 13.560],
  ["M9", 111.947, 18.560],
  ["M9", 121.947, 108.560],
  ["M9", 121.947, 113.560],
  ["M9", 121.947, 118.560],
  ["M9", 111.947, 108.560],
  ["M9", 111.947, 113.560],
  ["M9", 111.947, 118.560],
  ["M9", 171.947, 58.560],
  ["M9", 171.947, 63.560],
  ["M9", 171.947, 68.560],
  ["M9", 161.947, 58.560],
  ["M9", 161.947, 63.560],
  ["M9", 161.947, 68.560],
  ["M9", 171.947, 158.560],
  ["M9", 171.947, 163.560],
  ["M9", 171.947, 168.560],
  ["M9", 161.947, 158.560],
  ["M9", 161.947, 163.560],
  ["M9", 161.947, 168.560],
  ["M9", 221.947, 8.560],
  ["M9", 221.947, 13.560],
  ["M9", 221.947, 18.560],
  ["M9", 211.947, 8.560],
  ["M9", 211.947, 13.560],
  ["M9", 211.947, 18.560],
  ["M9", 221.947, 108.560],
  ["M9", 221.947, 113.560],
  ["M9", 221.947, 118.560],
  ["M9", 211.947, 108.560],
  ["M9", 211.947, 113.560],
  ["M9", 211.947, 118.560],
  ["M9", 271.947, 58.560],
  ["M9", 271.947, 63.560],
  ["M9", 271.947, 68.560],
  ["M9", 261.947, 58.560],
  ["M9", 261.947, 63.560],
  ["M9", 261.947, 68.560],
  ["M9", 271.947, 158.560],
  ["M9", 271.947, 163.560],
  ["M9", 271.947, 168.560],
  ["M9", 261.947, 158.560],
  ["M9", 261.947, 163.560],
  ["M9", 261.947, 168.560],
  ["M9", 321.947, 8.560],
  ["M9", 321.947, 13.560],
  ["M9", 321.947, 18.560],
  ["M9", 311.947, 8.560],
  ["M9", 311.947, 13.560],
  ["M9", 311.947, 18.560],
  ["M9", 321.947, 108.560],
  ["M9", 321.947, 113.560],
  ["M9", 321.947, 118.560],
  ["M9", 311.947, 108.560],
  ["M9", 311.947, 113.560],
  ["M9", 311.947, 118.560],
  ["M9", 371.947, 58.560],
  ["M9", 371.947, 63.560],
  ["M9", 371.947, 68.560],
  ["M9", 361.947, 58.560],
  ["M9", 361.947, 63.560],
  ["M9", 361.947, 68.560],
  ["M9", 371.947, 158.560],
  ["M9", 371.947, 163.560],
  ["M9", 371.947, 168.560],
  ["M9", 361.947, 158.560],
  ["M9", 361.947, 163.560],
  ["M9", 361.947, 168.560],
  ["M9", 421.947, 8.560],
  ["M9", 421.947, 13.560],
  ["M9", 421.947, 18.560],
  ["M9", 411.947, 8.560],
  ["M9", 411.947, 13.560],
  ["M9", 411.947, 18.560],
  ["M9", 421.947, 108.560],
  ["M9", 421.947, 113.560],
  ["M9", 421.947, 118.560],
  ["M9", 411.947, 108.560],
  ["M9", 411.947, 113.560],
  ["M9", 411.947, 118.560],
  ["M9", 471.947, 58.560],
  ["M9", 471.947, 63.560],
  ["M9", 471.947, 68.560],
  ["M9", 461.947, 58.560],
  ["M9", 461.947, 63.560],
  ["M9", 461.947, 68.560],
  ["M9", 471.947, 158.560],
  ["M9", 471.947, 163.560],
  ["M9", 471.947, 168.560],
  ["M9", 461.947, 158.560],
  ["M9", 461.947, 163.560],
  ["M9", 461.947, 168.560],
  ["M9", 521.947, 8.560],
  ["M9", 521.947, 13.560],
  ["M9", 521.947, 18.560],
  ["M9", 511.947, 8.560],
  ["M9", 511.947, 13.560],
  ["M9", 511.947, 18.560],
  ["M9", 521.947, 108.560],
  ["M9", 521.947, 113.560],
  ["M9", 521.947, 118.560],
  ["M9", 511.947, 108.560],
  ["M9", 511.947, 113.560],
  ["M9", 511.947, 118.560],
  ["M9", 571.947, 58.560],
  ["M9", 571.947, 63.560],
  ["M9", 571.947, 68.560],
  ["M9", 561.947, 58.560],
  ["M9", 561.947, 63.560],
  ["M9", 561.947, 68.560],
  ["M9", 571.947, 158.560],
  ["M9", 571.947, 163.560],
  ["M9", 571.947, 168.560],
  ["M9", 561.947, 158.560],
  ["M9", 561.947, 163.560],
  ["M9", 561.947, 168.560],
  ["M9", 621.947, 8.560],
  ["M9", 621.947, 13.560],
  ["M9", 621.947, 18.560],
  ["M9", 611.947, 8.560],
  ["M9", 611.947, 13.560],
  ["M9", 611.947, 18.560],
  ["M9", 621.947, 108.560],
  ["M9", 621.947, 113.560],
  ["M9", 621.947, 118.560],
  ["M9", 611.947, 108.560],
  ["M9", 611.947, 113.560],
  ["M9", 611.947, 118.560],
  ["M9", 671.947, 58.560],
  ["M9", 671.947, 63.560],
  ["M9", 671.947, 68.560],
  ["M9", 661.947, 58.560],
  ["M9", 661.947, 63.560],
  ["M9", 661.947, 68.560],
  ["M9", 671.947, 158.560],
  ["M9", 671.947, 163.560],
  ["M9", 671.947, 168.560],
  ["M9", 661.947, 158.560],
  ["M9", 661.947, 163.560],
  ["M9", 661.947, 168.560],
  ["M9", 721.947, 8.560],
  ["M9", 721.947, 13.560],
  ["M9", 721.947, 18.560],
  ["M9", 711.947, 8.560],
  ["M9", 711.947, 13.560],
  ["M9", 711.947, 18.560],
  ["M9", 721.947, 108.560],
  ["M9", 721.947, 113.560],
  ["M9", 721.947, 118.560],
  ["M9", 711.947, 108.560],
  ["M9", 711.947, 113.560],
  ["M9", 711.947, 118.560],
  ["M9", 771.947, 58.560],
  ["M9", 771.947, 63.560],
  ["M9", 771.947, 68.560],
  ["M9", 761.947, 58.560],
  ["M9", 761.947, 63.560],
  ["M9", 761.947, 68.560],
  ["M9", 771.947, 158.560],
  ["M9", 771.947, 163.560],
  ["M9", 771.947, 168.560],
  ["M9", 761.947, 158.560],
  ["M9", 761.947, 163.560],
  ["M9", 761.947, 168.560],
  ["M9", 821.947, 8.560],
  ["M9", 821.947, 13.560],
  ["M9", 821.947, 18.560],
  ["M9", 811.947, 8.560],
  ["M9", 811.947, 13.560],
  ["M9", 811.947, 18.560],
  ["M9", 821.947, 108.560],
  ["M9", 821.947, 113.560],
  ["M9", 821.947, 118.560],
  ["M9", 811.947, 108.560],
  ["M9", 811.947, 113.560],
  ["M9", 811.947, 118.560],
  ["M9", 871.947, 58.560],
  ["M9", 871.947, 63.560],
  ["M9", 871.947, 68.560],
  ["M9", 861.947, 58.560],
  ["M9", 861.947, 63.560],
  ["M9", 861.947, 68.560],
  ["M9", 871.947, 158.560],
  ["M9", 871.947, 163.560],
  ["M9", 871.947, 168.560],
  ["M9", 861.947, 158.560],
  ["M9", 861.947, 163.560],
  ["M9", 861.947, 168.560],
  ["M9", 921.947, 8.560],
  ["M9", 921.947, 13.560],
  ["M9", 921.947, 18.560],
  ["M9", 911.947, 8.560],
  ["M9", 911.947, 13.560],
  ["M9", 911.947, 18.560],
  ["M9", 921.947, 108.560],
  ["M9", 921.947, 113.560],
  ["M9", 921.947, 118.560],
  ["M9", 911.947, 108.560],
  ["M9", 911.947, 113.560],
  ["M9", 911.947, 118.560],
  ["M9", 971.947, 58.560],
  ["M9", 971.947, 63.560],
  ["M9", 971.947, 68.560],
  ["M9", 961.947, 58.560],
  ["M9", 961.947, 63.560],
  ["M9", 961.947, 68.560],
  ["M9", 971.947, 158.560],
  ["M9", 971.947, 163.560],
  ["M9", 971.947, 168.560],
  ["M9", 961.947, 158.560],
  ["M9", 961.947, 163.560],
  ["M9", 961.947, 168.560],
  ["M9", 1021.947, 8.560],
  ["M9", 1021.947, 13.560],
  ["M9", 1021.947, 18.560],
  ["M9", 1011.947, 8.560],
  ["M9", 1011.947, 13.560],
  ["M9", 1011.947, 18.560],
  ["M9", 1021.947, 108.560],
  ["M9", 1021.947, 113.560],
  ["M9", 1021.947, 118.560],
  ["M9", 1011.947, 108.560],
  ["M9", 1011.947, 113.560],
  ["M9", 1011.947, 118.560],
  ["M9", 1071.947, 58.560],
  ["M9", 1071.947, 63.560],
  ["M9", 1071.947, 68.560],
  ["M9", 1061.947, 58.560],
  ["M9", 1061.947, 63.560],
  ["M9", 1061.947, 68.560],
  ["M9", 1071.947, 158.560],
  ["M9", 1071.947, 163.560],
  ["M9", 1071.947, 168.560],
  ["M9", 1061.947, 158.560],
  ["M9", 1061.947, 163.560],
  ["M9", 1061.947, 168.560],
  ["M9", 1121.947, 8.560],
  ["M9", 1121.947, 13.560],
  ["M9", 1121.947, 18.560],
  ["M9", 1111.947, 8.560],
  ["M9", 1111.947, 13.560],
  ["M9", 1111.947, 18.560],
  ["M9", 1121.947, 108.560],
  ["M9", 1121.947, 113.560],
  ["M9", 1121.947, 118.560],
  ["M9", 1111.947, 108.560],
  ["M9", 1111.947, 113.560],
  ["M9", 1111.947, 118.560],
  ["M9", 1171.947, 58.560],
  ["M9", 1171.947, 63.560],
  ["M9", 1171.947, 68.560],
  ["M9", 1161.947, 58.560],
  ["M9", 1161.947, 63.560],
  ["M9", 1161.947, 68.560],
  ["M9", 1171.947, 158.560],
  ["M9", 1171.947, 163.560],
  ["M9", 1171.947, 168.560],
  ["M9", 1161.947, 158.560],
  ["M9", 1161.947, 163.560],
  ["M9", 1161.947, 168.560],
  ["M9", 1221.947, 8.560],
  ["M9", 1221.947, 13.560],
  ["M9", 1221.947, 18.560],
  ["M9", 1211.947, 8.560],
  ["M9", 1211.947, 13.560],
  ["M9", 1211.947, 18.560],
  ["M9", 1221.947, 108.560],
  ["M9", 1221.947, 113.560],
  ["M9", 1221.947, 118.560],
  ["M9", 1211.947, 108.560],
  ["M9", 1211.947, 113.560],
  ["M9", 1211.947, 118.560],
  ["M9", 1271.947, 58.560],
  ["M9", 1271.947, 63.560],
  ["M9", 1271.947, 68.560],
  ["M9", 1261.947, 58.560],
  ["M9", 1261.947, 63.560],
  ["M9", 1261.947, 68.560],
  ["M9", 1271.947, 158.560],
  ["M9", 1271.947, 163.560],
  ["M9", 1271.947, 168.560],
  ["M9", 1261.947, 158.560],
  ["M9", 1261.947, 163.560],
  ["M9", 1261.947, 168.560],
  ["M9", 1321.947, 8.560],
  ["M9", 1321.947, 13.560],
  ["M9", 1321.947, 18.560],
  ["M9", 1311.947, 8.560],
  ["M9", 1311.947, 13.560],
  ["M9", 1311.947, 18.560],
  ["M9", 1321.947, 108.560],
  ["M9", 1321.947, 113.560],
  ["M9", 1321.947, 118.560],
  ["M9", 1311.947, 108.560],
  ["M9", 1311.947, 113.560],
  ["M9", 1311.947, 118.560],
  ["M9", 1371.947, 58.560],
  ["M9", 1371.947, 63.560],
  ["M9", 1371.947, 68.560],
  ["M9", 1361.947, 58.560],
  ["M9", 1361.947, 63.560],
  ["M9", 1361.947, 68.560],
  ["M9", 1371.947, 158.560],
  ["M9", 1371.947, 163.560],
  ["M9", 1371.947, 168.560],
  ["M9", 1361.947, 158.560],
  ["M9", 1361.947, 163.560],
  ["M9", 1361.947, 168.560],
  ["M9", 1421.947, 8.560],
  ["M9", 1421.947, 13.560],
  ["M9", 1421.947, 18.560],
  ["M9", 1411.947, 8.560],
  ["M9", 1411.947, 13.560],
  ["M9", 1411.947, 18.560],
  ["M9", 1421.947, 108.560],
  ["M9", 1421.947, 113.560],
  ["M9", 1421.947, 118.560],
  ["M9", 1411.947, 108.560],
  ["M9", 1411.947, 113.560],
  ["M9", 1411.947, 118.560],
]
VSS = [
  ["M9", 16.947, 58.560],
  ["M9", 16.947, 63.560],
  ["M9", 16.947, 68.560],
  ["M9", 6.947, 58.560],
  ["M9", 6.947, 63.560],
  ["M9", 6.947, 68.560],
  ["M9", 16.947, 158.560],
  ["M9", 16.947, 163.560],
  ["M9", 16.947, 168.560],
  ["M9", 6.947, 158.560],
  ["M9", 6.947, 163.560],
  ["M9", 6.947, 168.560],
  ["M9", 66.947, 8.560],
  ["M9", 66.947, 13.560],
  ["M9", 66.947, 18.560],
  ["M9", 56.947, 8.560],
  ["M9", 56.947, 13.560],
  ["M9", 56.947, 18.560],
  ["M9", 66.947, 108.560],
  ["M9", 66.947, 113.560],
  ["M9", 66.947, 118.560],
  ["M9", 56.947, 108.560],
  ["M9", 56.947, 113.560],
  ["M9", 56.947, 118.560],
  ["M9", 116.947, 58.560],
  ["M9", 116.947, 63.560],
  ["M9", 116.947, 68.560],
  ["M9", 106.947, 58.560],
  ["M9", 106.947, 63.560],
  ["M9", 106.947, 68.560],
  ["M9", 116.947, 158.560],
  ["M9", 116.947, 163.560],
  ["M9", 116.947, 168.560],
  ["M9", 106.947, 158.560],
  ["M9", 106.947, 163.560],
  ["M9", 106.947, 168.560],
  ["M9", 166.947, 8.560],
  ["M9", 166.947, 13.560],
  ["M9", 166.947, 18.560],
  ["M9", 156.947, 8.560],
  ["M9", 156.947, 13.560],
  ["M9", 156.947, 18.560],
  ["M9", 166.947, 108.560],
  ["M9", 166.947, 113.560],
  ["M9", 166.947, 118.560],
  ["M9", 156.947, 108.560],
  ["M9", 156.947, 113.560],
  ["M9", 156.947, 118.560],
  ["M9", 216.947, 58.560],
  ["M9", 216.947, 63.560],
  ["M9", 216.947, 68.560],
  ["M9", 206.947, 58.560],
  ["M9", 206.947, 63.560],
  ["M9", 206.947, 68.560],
  ["M9", 216.947, 158.560],
  ["M9", 216.947, 163.560],
  ["M9", 216.947, 168.560],
  ["M9", 206.947, 158.560],
  ["M9", 206.947, 163.560],
  ["M9", 206.947, 168.560],
  ["M9", 266.947, 8.560],
  ["M9", 266.947, 13.560],
  ["M9", 266.947, 18.560],
  ["M9", 256.947, 8.560],
  ["M9", 256.947, 13.560],
  ["M9", 256.947, 18.560],
  ["M9", 266.947, 108.560],
  ["M9", 266.947, 113.560],
  ["M9", 266.947, 118.560],
  ["M9", 256.947, 108.560],
  ["M9", 256.947, 113.560],
  ["M9", 256.947, 118.560],
  ["M9", 316.947, 58.560],
  ["M9", 316.947, 63.560],
  ["M9", 316.947, 68.560],
  ["M9", 306.947, 58.560],
  ["M9", 306.947, 63.560],
  ["M9", 306.947, 68.560],
  ["M9", 316.947, 158.560],
  ["M9", 316.947, 163.560],
  ["M9", 316.947, 168.560],
  ["M9", 306.947, 158.560],
  ["M9", 306.947, 163.560],
  ["M9", 306.947, 168.560],
  ["M9", 366.947, 8.560],
  ["M9", 366.947, 13.560],
  ["M9", 366.947, 18.560],
  ["M9", 356.947, 8.560],
  ["M9", 356.947, 13.560],
  ["M9", 356.947, 18.560],
  ["M9", 366.947, 108.560],
  ["M9", 366.947, 113.560],
  ["M9", 366.947, 118.560],
  ["M9", 356.947, 108.560],
  ["M9", 356.947, 113.560],
  ["M9", 356.947, 118.560],
  ["M9", 416.947, 58.560],
  ["M9", 416.947, 63.560],
  ["M9", 416.947, 68.560],
  ["M9", 406.947, 58.560],
  ["M9", 406.947, 63.560],
  ["M9", 406.947, 68.560],
  ["M9", 416.947, 158.560],
  ["M9", 416.947, 163.560],
  ["M9", 416.947, 168.560],
  ["M9", 406.947, 158.560],
  ["M9", 406.947, 163.560],
  ["M9", 406.947, 168.560],
  ["M9", 466.947, 8.560],
  ["M9", 466.947, 13.560],
  ["M9", 466.947, 18.560],
  ["M9", 456.947, 8.560],
  ["M9", 456.947, 13.560],
  ["M9", 456.947, 18.560],
  ["M9", 466.947, 108.560],
  ["M9", 466.947, 113.560],
  ["M9", 466.947, 118.560],
  ["M9", 456.947, 108.560],
  ["M9", 456.947, 113.560],
  ["M9", 456.947, 118.560],
  ["M9", 516.947, 58.560],
  ["M9", 516.947, 63.560],
  ["M9", 516.947, 68.560],
  ["M9", 506.947, 58.560],
  ["M9", 506.947, 63.560],
  ["M9", 506.947, 68.560],
  ["M9", 516.947, 158.560],
  ["M9", 516.947, 163.560],
  ["M9", 516.947, 168.560],
  ["M9", 506.947, 158.560],
  ["M9", 506.947, 163.560],
  ["M9", 506.947, 168.560],
  ["M9", 566.947, 8.560],
  ["M9", 566.947, 13.560],
  ["M9", 566.947, 18.560],
  ["M9", 556.947, 8.560],
  ["M9", 556.947, 13.560],
  ["M9", 556.947, 18.560],
  ["M9", 566.947, 108.560],
  ["M9", 566.947, 113.560],
  ["M9", 566.947, 118.560],
  ["M9", 556.947, 108.560],
  ["M9", 556.947, 113.560],
  ["M9", 556.947, 118.560],
  ["M9", 616.947, 58.560],
  ["M9", 616.947, 63.560],
  ["M9", 616.947, 68.560],
  ["M9", 606.947, 58.560],
  ["M9", 606.947, 63.560],
  ["M9", 606.947, 68.560],
  ["M9", 616.947, 158.560],
  ["M9", 616.947, 163.560],
  ["M9", 616.947, 168.560],
  ["M9", 606.947, 158.560],
  ["M9", 606.947, 163.560],
  ["M9", 606.947, 168.560],
  ["M9", 666.947, 8.560],
  ["M9", 666.947, 13.560],
  ["M9", 666.947, 18.560],
  ["M9", 656.947, 8.560],
  ["M9", 656.947, 13.560],
  ["M9", 656.947, 18.560],
  ["M9", 666.947, 108.560],
  ["M9", 666.947, 113.560],
  ["M9", 666.947, 118.560],
  ["M9", 656.947, 108.560],
  ["M9", 656.947, 113.560],
  ["M9", 656.947, 118.560],
  ["M9", 716.947, 58.560],
  ["M9", 716.947, 63.560],
  ["M9", 716.947, 68.560],
  ["M9", 706.947, 58.560],
  ["M9", 706.947, 63.560],
  ["M9", 706.947, 68.560],
  ["M9", 716.947, 158.560],
  ["M9", 716.947, 163.560],
  ["M9", 716.947, 168.560],
  ["M9", 706.947, 158.560],
  ["M9", 706.947, 163.560],
  ["M9", 706.947, 168.560],
  ["M9", 766.947, 8.560],
  ["M9", 766.947, 13.560],
  ["M9", 766.947, 18.560],
  ["M9", 756.947, 8.560],
  ["M9", 756.947, 13.560],
  ["M9", 756.947, 18.560],
  ["M9", 766.947, 108.560],
  ["M9", 766.947, 113.560],
  ["M9", 766.947, 118.560],
  ["M9", 756.947, 108.560],
  ["M9", 756.947, 113.560],
  ["M9", 756.947, 118.560],
  ["M9", 816.947, 58.560],
  ["M9", 816.947, 63.560],
  ["M9", 816.947, 68.560],
  ["M9", 806.947, 58.560],
  ["M9", 806.947, 63.560],
  ["M9", 806.947, 68.560],
  ["M9", 816.947, 158.560],
  ["M9", 816.947, 163.560],
  ["M9", 816.947, 168.560],
  ["M9", 806.947, 158.560],
  ["M9", 806.947, 163.560],
  ["M9", 806.947, 168.560],
  ["M9", 866.947, 8.560],
  ["M9", 866.947, 13.560],
  ["M9", 866.947, 18.560],
  ["M9", 856.947, 8.560],
  ["M9", 856.947, 13.560],
  ["M9", 856.947, 18.560],
  ["M9", 866.947, 108.560],
  ["M9", 866.947, 113.560],
  ["M9", 866.947, 118.560],
  ["M9", 856.947, 108.560],
  ["M9", 856.947, 113.560],
  ["M9", 856.947, 118.560],
  ["M9", 916.947, 58.560],
  ["M9", 916.947, 63.560],
  ["M9", 916.947, 68.560],
  ["M9", 906.947, 58.560],
  ["M9", 906.947, 63.560],
  ["M9", 906.947, 68.560],
  ["M9", 916.947, 158.560],
  ["M9", 916.947, 163.560],
  ["M9", 916.947, 168.560],
  ["M9", 906.947, 158.560],
  ["M9", 906.947, 163.560],
  ["M9", 906.947, 168.560],
  ["M9", 966.947, 8.560],
  ["M9", 966.947, 13.560],
  ["M9", 966.947, 18.560],
  ["M9", 956.947, 8.560],
  ["M9", 956.947, 13.560],
  ["M9", 956.947, 18.560],
  ["M9", 966.947, 108.560],
  ["M9", 966.947, 113.560],
  ["M9", 966.947, 118.560],
  ["M9", 956.947, 108.560],
  ["M9", 956.947, 113.560],
  ["M9", 956.947, 118.560],
  ["M9", 1016.947, 58.560],
  ["M9", 1016.947, 63.560],
  ["M9", 1016.947, 68.560],
  ["M9", 1006.947, 58.560],
  ["M9", 1006.947, 63.560],
  ["M9", 1006.947, 68.560],
  ["M9", 1016.947, 158.560],
  ["M9", 1016.947, 163.560],
  ["M9", 1016.947, 168.560],
  ["M9", 1006.947, 158.560],
  ["M9", 1006.947, 163.560],
  ["M9", 1006.947, 168.560],
  ["M9", 1066.947, 8.560],
  ["M9", 1066.947, 13.560],
  ["M9", 1066.947, 18.560],
  ["M9", 1056.947, 8.560],
  ["M9", 1056.947, 13.560],
  ["M9", 1056.947, 18.560],
  ["M9", 1066.947, 108.560],
  ["M9", 1066.947, 113.560],
  ["M9", 1066.947, 118.560],
  ["M9", 1056.947, 108.560],
  ["M9", 1056.947, 113.560],
  ["M9", 1056.947, 118.560],
  ["M9", 1116.947, 58.560],
  ["M9", 1116.947, 63.560],
  ["M9", 1116.947, 68.560],
  ["M9", 1106.947, 58.560],
  ["M9", 1106.947, 63.560],
  ["M9", 1106.947, 68.560],
  ["M9", 1116.947, 158.560],
  ["M9", 1116.947, 163.560],
  ["M9", 1116.947, 168.560],
  ["M9", 1106.947, 158.560],
  ["M9", 1106.947, 163.560],
  ["M9", 1106.947, 168.560],
  ["M9", 1166.947, 8.560],
  ["M9", 1166.947, 13.560],
  ["M9", 1166.947, 18.560],
  ["M9", 1156.947, 8.560],
  ["M9", 1156.947, 13.560],
  ["M9", 1156.947, 18.560],
  ["M9", 1166.947, 108.560],
  ["M9", 1166.947, 113.560],
  ["M9", 1166.947, 118.560],
  ["M9", 1156.947, 108.560],
  ["M9", 1156.947, 113.560],
  ["M9", 1156.947, 118.560],
  ["M9", 1216.947, 58.560],
  ["M9", 1216.947, 63.560],
  ["M9", 1216.947, 68.560],
  ["M9", 1206.947, 58.560],
  ["M9", 1206.947, 63.560],
  ["M9", 1206.947, 68.560],
  ["M9", 1216.947, 158.560],
  ["M9", 1216.947, 163.560],
  ["M9", 1216.947, 168.560],
  ["M9", 1206.947, 158.560],
  ["M9", 1206.947, 163.560],
  ["M9", 1206.947, 168.560],
  ["M9", 1266.947, 8.560],
  ["M9", 1266.947, 13.560],
  ["M9", 1266.947, 18.560],
  ["M9", 1256.947, 8.560],
  ["M9", 1256.947, 13.560],
  ["M9", 1256.947, 18.560],
  ["M9", 1266.947, 108.560],
  ["M9", 1266.947, 113.560],
  ["M9", 1266.947, 118.560],
  ["M9", 1256.947, 108.560],
  ["M9", 1256.947, 113.560],
  ["M9", 1256.947, 118.560],
  ["M9", 1316.947, 58.560],
  ["M9", 1316.947, 63.560],
  ["M9", 1316.947, 68.560],
  ["M9", 1306.947, 58.560],
  ["M9", 1306.947, 63.560],
  ["M9", 1306.947, 68.560],
  ["M9", 1316.947, 158.560],
  ["M9", 1316.947, 163.560],
  ["M9", 1316.947, 168.560],
  ["M9", 1306.947, 158.560],
  ["M9", 1306.947, 163.560],
  ["M9", 1306.947, 168.560],
  ["M9", 1366.947, 8.560],
  ["M9", 1366.947, 13.560],
  ["M9", 1366.947, 18.560],
  ["M9", 1356.947, 8.560],
  ["M9", 1356.947, 13.560],
  ["M9", 1356.947, 18.560],
  ["M9", 1366.947, 108.560],
  ["M9", 1366.947, 113.560],
  ["M9", 1366.947, 118.560],
  ["M9", 1356.947, 108.560],
  ["M9", 1356.947, 113.560],
  ["M9", 1356.947, 118.560],
  ["M9", 1416.947, 58.560],
  ["M9", 1416.947, 63.560],
  ["M9", 1416.947, 68.560],
  ["M9", 1406.947, 58.560],
  ["M9", 1406.947, 63.560],
  ["M9", 1406.947, 68.560],
  ["M9", 1416.947, 158.560],
  ["M9", 1416.947, 163.560],
  ["M9", 1416.947, 168.560],
  ["M9", 1406.947, 158.560],
  ["M9", 1406.947, 163.560],
  ["M9", 1406.947, 168.560],
]
