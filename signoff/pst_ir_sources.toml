# IR feed points of the chip's M8 straps on the M7 straps
# Written by scripts/measure/ir_sources.tcl from /var/cache/pst-build-39/flow/results/asap7/pst/base/6_final.odb.
# The chip's M8 is taken as one VDD and one VSS strap every 21.6 um, VDD 5.4 um and VSS 16.2 um above the die's lower edge.
[power]
sources.VDD = [
  ["M7", 281.556, 5.400],
  ["M7", 281.556, 27.000],
  ["M7", 281.556, 48.600],
  ["M7", 281.556, 70.200],
  ["M7", 281.556, 91.800],
  ["M7", 281.556, 113.400],
  ["M7", 281.556, 135.000],
  ["M7", 281.556, 156.600],
  ["M7", 281.556, 178.200],
  ["M7", 270.756, 5.400],
  ["M7", 270.756, 27.000],
  ["M7", 270.756, 48.600],
  ["M7", 270.756, 70.200],
  ["M7", 270.756, 91.800],
  ["M7", 270.756, 113.400],
  ["M7", 270.756, 135.000],
  ["M7", 270.756, 156.600],
  ["M7", 270.756, 178.200],
  ["M7", 259.956, 5.400],
  ["M7", 259.956, 27.000],
  ["M7", 259.956, 48.600],
  ["M7", 259.956, 70.200],
  ["M7", 259.956, 91.800],
  ["M7", 259.956, 113.400],
  ["M7", 259.956, 135.000],
  ["M7", 259.956, 156.600],
  ["M7", 259.956, 178.200],
  ["M7", 249.156, 5.400],
  ["M7", 249.156, 27.000],
  ["M7", 249.156, 48.600],
  ["M7", 249.156, 70.200],
  ["M7", 249.156, 91.800],
  ["M7", 249.156, 113.400],
  ["M7", 249.156, 135.000],
  ["M7", 249.156, 156.600],
  ["M7", 249.156, 178.200],
  ["M7", 238.356, 5.400],
  ["M7", 238.356, 27.000],
  ["M7", 238.356, 48.600],
  ["M7", 238.356, 70.200],
  ["M7", 238.356, 91.800],
  ["M7", 238.356, 113.400],
  ["M7", 238.356, 135.000],
  ["M7", 238.356, 156.600],
  ["M7", 238.356, 178.200],
  ["M7", 227.556, 5.400],
  ["M7", 227.556, 27.000],
  ["M7", 227.556, 48.600],
  ["M7", 227.556, 70.200],
  ["M7", 227.556, 91.800],
  ["M7", 227.556, 113.400],
  ["M7", 227.556, 135.000],
  ["M7", 227.556, 156.600],
  ["M7", 227.556, 178.200],
  ["M7", 216.756, 5.400],
  ["M7", 216.756, 27.000],
  ["M7", 216.756, 48.600],
  ["M7", 216.756, 70.200],
  ["M7", 216.756, 91.800],
  ["M7", 216.756, 113.400],
  ["M7", 216.756, 135.000],
  ["M7", 216.756, 156.600],
  ["M7", 216.756, 178.200],
  ["M7", 205.956, 5.400],
  ["M7", 205.956, 27.000],
  ["M7", 205.956, 48.600],
  ["M7", 205.956, 70.200],
  ["M7", 205.956, 91.800],
  ["M7", 205.956, 113.400],
  ["M7", 205.956, 135.000],
  ["M7", 205.956, 156.600],
  ["M7", 205.956, 178.200],
  ["M7", 195.156, 5.400],
  ["M7", 195.156, 27.000],
  ["M7", 195.156, 48.600],
  ["M7", 195.156, 70.200],
  ["M7", 195.156, 91.800],
  ["M7", 195.156, 113.400],
  ["M7", 195.156, 135.000],
  ["M7", 195.156, 156.600],
  ["M7", 195.156, 178.200],
  ["M7", 184.356, 5.400],
  ["M7", 184.356, 27.000],
  ["M7", 184.356, 48.600],
  ["M7", 184.356, 70.200],
  ["M7", 184.356, 91.800],
  ["M7", 184.356, 113.400],
  ["M7", 184.356, 135.000],
  ["M7", 184.356, 156.600],
  ["M7", 184.356, 178.200],
  ["M7", 173.556, 5.400],
  ["M7", 173.556, 27.000],
  ["M7", 173.556, 48.600],
  ["M7", 173.556, 70.200],
  ["M7", 173.556, 91.800],
  ["M7", 173.556, 113.400],
  ["M7", 173.556, 135.000],
  ["M7", 173.556, 156.600],
  ["M7", 173.556, 178.200],
  ["M7", 162.756, 5.400],
  ["M7", 162.756, 27.000],
  ["M7", 162.756, 48.600],
  ["M7", 162.756, 70.200],
  ["M7", 162.756, 91.800],
  ["M7", 162.756, 113.400],
  ["M7", 162.756, 135.000],
  ["M7", 162.756, 156.600],
  ["M7", 162.756, 178.200],
  ["M7", 151.956, 5.400],
  ["M7", 151.956, 27.000],
  ["M7", 151.956, 48.600],
  ["M7", 151.956, 70.200],
  ["M7", 151.956, 91.800],
  ["M7", 151.956, 113.400],
  ["M7", 151.956, 135.000],
  ["M7", 151.956, 156.600],
  ["M7", 151.956, 178.200],
  ["M7", 141.156, 5.400],
  ["M7", 141.156, 27.000],
  ["M7", 141.156, 48.600],
  ["M7", 141.156, 70.200],
  ["M7", 141.156, 91.800],
  ["M7", 141.156, 113.400],
  ["M7", 141.156, 135.000],
  ["M7", 141.156, 156.600],
  ["M7", 141.156, 178.200],
  ["M7", 130.356, 5.400],
  ["M7", 130.356, 27.000],
  ["M7", 130.356, 48.600],
  ["M7", 130.356, 70.200],
  ["M7", 130.356, 91.800],
  ["M7", 130.356, 113.400],
  ["M7", 130.356, 135.000],
  ["M7", 130.356, 156.600],
  ["M7", 130.356, 178.200],
  ["M7", 119.556, 5.400],
  ["M7", 119.556, 27.000],
  ["M7", 119.556, 48.600],
  ["M7", 119.556, 70.200],
  ["M7", 119.556, 91.800],
  ["M7", 119.556, 113.400],
  ["M7", 119.556, 135.000],
  ["M7", 119.556, 156.600],
  ["M7", 119.556, 178.200],
  ["M7", 108.756, 5.400],
  ["M7", 108.756, 27.000],
  ["M7", 108.756, 48.600],
  ["M7", 108.756, 70.200],
  ["M7", 108.756, 91.800],
  ["M7", 108.756, 113.400],
  ["M7", 108.756, 135.000],
  ["M7", 108.756, 156.600],
  ["M7", 108.756, 178.200],
  ["M7", 97.956, 5.400],
  ["M7", 97.956, 27.000],
  ["M7", 97.956, 48.600],
  ["M7", 97.956, 70.200],
  ["M7", 97.956, 91.800],
  ["M7", 97.956, 113.400],
  ["M7", 97.956, 135.000],
  ["M7", 97.956, 156.600],
  ["M7", 97.956, 178.200],
  ["M7", 87.156, 5.400],
  ["M7", 87.156, 27.000],
  ["M7", 87.156, 48.600],
  ["M7", 87.156, 70.200],
  ["M7", 87.156, 91.800],
  ["M7", 87.156, 113.400],
  ["M7", 87.156, 135.000],
  ["M7", 87.156, 156.600],
  ["M7", 87.156, 178.200],
  ["M7", 76.356, 5.400],
  ["M7", 76.356, 27.000],
  ["M7", 76.356, 48.600],
  ["M7", 76.356, 70.200],
  ["M7", 76.356, 91.800],
  ["M7", 76.356, 113.400],
  ["M7", 76.356, 135.000],
  ["M7", 76.356, 156.600],
  ["M7", 76.356, 178.200],
  ["M7", 65.556, 5.400],
  ["M7", 65.556, 27.000],
  ["M7", 65.556, 48.600],
  ["M7", 65.556, 70.200],
  ["M7", 65.556, 91.800],
  ["M7", 65.556, 113.400],
  ["M7", 65.556, 135.000],
  ["M7", 65.556, 156.600],
  ["M7", 65.556, 178.200],
  ["M7", 54.756, 5.400],
  ["M7", 54.756, 27.000],
  ["M7", 54.756, 48.600],
  ["M7", 54.756, 70.200],
  ["M7", 54.756, 91.800],
  ["M7", 54.756, 113.400],
  ["M7", 54.756, 135.000],
  ["M7", 54.756, 156.600],
  ["M7", 54.756, 178.200],
  ["M7", 43.956, 5.400],
  ["M7", 43.956, 27.000],
  ["M7", 43.956, 48.600],
  ["M7", 43.956, 70.200],
  ["M7", 43.956, 91.800],
  ["M7", 43.956, 113.400],
  ["M7", 43.956, 135.000],
  ["M7", 43.956, 156.600],
  ["M7", 43.956, 178.200],
  ["M7", 33.156, 5.400],
  ["M7", 33.156, 27.000],
  ["M7", 33.156, 48.600],
  ["M7", 33.156, 70.200],
  ["M7", 33.156, 91.800],
  ["M7", 33.156, 113.400],
  ["M7", 33.156, 135.000],
  ["M7", 33.156, 156.600],
  ["M7", 33.156, 178.200],
  ["M7", 22.356, 5.400],
  ["M7", 22.356, 27.000],
  ["M7", 22.356, 48.600],
  ["M7", 22.356, 70.200],
  ["M7", 22.356, 91.800],
  ["M7", 22.356, 113.400],
  ["M7", 22.356, 135.000],
  ["M7", 22.356, 156.600],
  ["M7", 22.356, 178.200],
  ["M7", 11.556, 5.400],
  ["M7", 11.556, 27.000],
  ["M7", 11.556, 48.600],
  ["M7", 11.556, 70.200],
  ["M7", 11.556, 91.800],
  ["M7", 11.556, 113.400],
  ["M7", 11.556, 135.000],
  ["M7", 11.556, 156.600],
  ["M7", 11.556, 178.200],
]
sources.VSS = [
  ["M7", 286.956, 16.200],
  ["M7", 286.956, 37.800],
  ["M7", 286.956, 59.400],
  ["M7", 286.956, 81.000],
  ["M7", 286.956, 102.600],
  ["M7", 286.956, 124.200],
  ["M7", 286.956, 145.800],
  ["M7", 286.956, 167.400],
  ["M7", 276.156, 16.200],
  ["M7", 276.156, 37.800],
  ["M7", 276.156, 59.400],
  ["M7", 276.156, 81.000],
  ["M7", 276.156, 102.600],
  ["M7", 276.156, 124.200],
  ["M7", 276.156, 145.800],
  ["M7", 276.156, 167.400],
  ["M7", 265.356, 16.200],
  ["M7", 265.356, 37.800],
  ["M7", 265.356, 59.400],
  ["M7", 265.356, 81.000],
  ["M7", 265.356, 102.600],
  ["M7", 265.356, 124.200],
  ["M7", 265.356, 145.800],
  ["M7", 265.356, 167.400],
  ["M7", 254.556, 16.200],
  ["M7", 254.556, 37.800],
  ["M7", 254.556, 59.400],
  ["M7", 254.556, 81.000],
  ["M7", 254.556, 102.600],
  ["M7", 254.556, 124.200],
  ["M7", 254.556, 145.800],
  ["M7", 254.556, 167.400],
  ["M7", 243.756, 16.200],
  ["M7", 243.756, 37.800],
  ["M7", 243.756, 59.400],
  ["M7", 243.756, 81.000],
  ["M7", 243.756, 102.600],
  ["M7", 243.756, 124.200],
  ["M7", 243.756, 145.800],
  ["M7", 243.756, 167.400],
  ["M7", 232.956, 16.200],
  ["M7", 232.956, 37.800],
  ["M7", 232.956, 59.400],
  ["M7", 232.956, 81.000],
  ["M7", 232.956, 102.600],
  ["M7", 232.956, 124.200],
  ["M7", 232.956, 145.800],
  ["M7", 232.956, 167.400],
  ["M7", 222.156, 16.200],
  ["M7", 222.156, 37.800],
  ["M7", 222.156, 59.400],
  ["M7", 222.156, 81.000],
  ["M7", 222.156, 102.600],
  ["M7", 222.156, 124.200],
  ["M7", 222.156, 145.800],
  ["M7", 222.156, 167.400],
  ["M7", 211.356, 16.200],
  ["M7", 211.356, 37.800],
  ["M7", 211.356, 59.400],
  ["M7", 211.356, 81.000],
  ["M7", 211.356, 102.600],
  ["M7", 211.356, 124.200],
  ["M7", 211.356, 145.800],
  ["M7", 211.356, 167.400],
  ["M7", 200.556, 16.200],
  ["M7", 200.556, 37.800],
  ["M7", 200.556, 59.400],
  ["M7", 200.556, 81.000],
  ["M7", 200.556, 102.600],
  ["M7", 200.556, 124.200],
  ["M7", 200.556, 145.800],
  ["M7", 200.556, 167.400],
  ["M7", 189.756, 16.200],
  ["M7", 189.756, 37.800],
  ["M7", 189.756, 59.400],
  ["M7", 189.756, 81.000],
  ["M7", 189.756, 102.600],
  ["M7", 189.756, 124.200],
  ["M7", 189.756, 145.800],
  ["M7", 189.756, 167.400],
  ["M7", 178.956, 16.200],
  ["M7", 178.956, 37.800],
  ["M7", 178.956, 59.400],
  ["M7", 178.956, 81.000],
  ["M7", 178.956, 102.600],
  ["M7", 178.956, 124.200],
  ["M7", 178.956, 145.800],
  ["M7", 178.956, 167.400],
  ["M7", 168.156, 16.200],
  ["M7", 168.156, 37.800],
  ["M7", 168.156, 59.400],
  ["M7", 168.156, 81.000],
  ["M7", 168.156, 102.600],
  ["M7", 168.156, 124.200],
  ["M7", 168.156, 145.800],
  ["M7", 168.156, 167.400],
  ["M7", 157.356, 16.200],
  ["M7", 157.356, 37.800],
  ["M7", 157.356, 59.400],
  ["M7", 157.356, 81.000],
  ["M7", 157.356, 102.600],
  ["M7", 157.356, 124.200],
  ["M7", 157.356, 145.800],
  ["M7", 157.356, 167.400],
  ["M7", 146.556, 16.200],
  ["M7", 146.556, 37.800],
  ["M7", 146.556, 59.400],
  ["M7", 146.556, 81.000],
  ["M7", 146.556, 102.600],
  ["M7", 146.556, 124.200],
  ["M7", 146.556, 145.800],
  ["M7", 146.556, 167.400],
  ["M7", 135.756, 16.200],
  ["M7", 135.756, 37.800],
  ["M7", 135.756, 59.400],
  ["M7", 135.756, 81.000],
  ["M7", 135.756, 102.600],
  ["M7", 135.756, 124.200],
  ["M7", 135.756, 145.800],
  ["M7", 135.756, 167.400],
  ["M7", 124.956, 16.200],
  ["M7", 124.956, 37.800],
  ["M7", 124.956, 59.400],
  ["M7", 124.956, 81.000],
  ["M7", 124.956, 102.600],
  ["M7", 124.956, 124.200],
  ["M7", 124.956, 145.800],
  ["M7", 124.956, 167.400],
  ["M7", 114.156, 16.200],
  ["M7", 114.156, 37.800],
  ["M7", 114.156, 59.400],
  ["M7", 114.156, 81.000],
  ["M7", 114.156, 102.600],
  ["M7", 114.156, 124.200],
  ["M7", 114.156, 145.800],
  ["M7", 114.156, 167.400],
  ["M7", 103.356, 16.200],
  ["M7", 103.356, 37.800],
  ["M7", 103.356, 59.400],
  ["M7", 103.356, 81.000],
  ["M7", 103.356, 102.600],
  ["M7", 103.356, 124.200],
  ["M7", 103.356, 145.800],
  ["M7", 103.356, 167.400],
  ["M7", 92.556, 16.200],
  ["M7", 92.556, 37.800],
  ["M7", 92.556, 59.400],
  ["M7", 92.556, 81.000],
  ["M7", 92.556, 102.600],
  ["M7", 92.556, 124.200],
  ["M7", 92.556, 145.800],
  ["M7", 92.556, 167.400],
  ["M7", 81.756, 16.200],
  ["M7", 81.756, 37.800],
  ["M7", 81.756, 59.400],
  ["M7", 81.756, 81.000],
  ["M7", 81.756, 102.600],
  ["M7", 81.756, 124.200],
  ["M7", 81.756, 145.800],
  ["M7", 81.756, 167.400],
  ["M7", 70.956, 16.200],
  ["M7", 70.956, 37.800],
  ["M7", 70.956, 59.400],
  ["M7", 70.956, 81.000],
  ["M7", 70.956, 102.600],
  ["M7", 70.956, 124.200],
  ["M7", 70.956, 145.800],
  ["M7", 70.956, 167.400],
  ["M7", 60.156, 16.200],
  ["M7", 60.156, 37.800],
  ["M7", 60.156, 59.400],
  ["M7", 60.156, 81.000],
  ["M7", 60.156, 102.600],
  ["M7", 60.156, 124.200],
  ["M7", 60.156, 145.800],
  ["M7", 60.156, 167.400],
  ["M7", 49.356, 16.200],
  ["M7", 49.356, 37.800],
  ["M7", 49.356, 59.400],
  ["M7", 49.356, 81.000],
  ["M7", 49.356, 102.600],
  ["M7", 49.356, 124.200],
  ["M7", 49.356, 145.800],
  ["M7", 49.356, 167.400],
  ["M7", 38.556, 16.200],
  ["M7", 38.556, 37.800],
  ["M7", 38.556, 59.400],
  ["M7", 38.556, 81.000],
  ["M7", 38.556, 102.600],
  ["M7", 38.556, 124.200],
  ["M7", 38.556, 145.800],
  ["M7", 38.556, 167.400],
  ["M7", 27.756, 16.200],
  ["M7", 27.756, 37.800],
  ["M7", 27.756, 59.400],
  ["M7", 27.756, 81.000],
  ["M7", 27.756, 102.600],
  ["M7", 27.756, 124.200],
  ["M7", 27.756, 145.800],
  ["M7", 27.756, 167.400],
  ["M7", 16.956, 16.200],
  ["M7", 16.956, 37.800],
  ["M7", 16.956, 59.400],
  ["M7", 16.956, 81.000],
  ["M7", 16.956, 102.600],
  ["M7", 16.956, 124.200],
  ["M7", 16.956, 145.800],
  ["M7", 16.956, 167.400],
  ["M7", 6.156, 16.200],
  ["M7", 6.156, 37.800],
  ["M7", 6.156, 59.400],
  ["M7", 6.156, 81.000],
  ["M7", 6.156, 102.600],
  ["M7", 6.156, 124.200],
  ["M7", 6.156, 145.800],
  ["M7", 6.156, 167.400],
]
