# bump feed points, written by flow/lle_top/pdn.tcl from the floorplan; signoff/lle_top.bumps.toml is a copy
[power]
sources.VDD = [
  ["M9", 30.296, 32.481],
  ["M9", 30.296, 34.481],
  ["M9", 30.296, 36.481],
  ["M9", 30.296, 38.481],
  ["M9", 30.296, 40.481],
  ["M9", 30.296, 42.481],
  ["M9", 30.296, 44.481],
  ["M9", 30.296, 46.481],
  ["M9", 30.296, 48.481],
  ["M9", 24.296, 32.481],
  ["M9", 24.296, 34.481],
  ["M9", 24.296, 36.481],
  ["M9", 24.296, 38.481],
  ["M9", 24.296, 40.481],
  ["M9", 24.296, 42.481],
  ["M9", 24.296, 44.481],
  ["M9", 24.296, 46.481],
  ["M9", 24.296, 48.481],
  ["M9", 18.296, 32.481],
  ["M9", 18.296, 34.481],
  ["M9", 18.296, 36.481],
  ["M9", 18.296, 38.481],
  ["M9", 18.296, 40.481],
  ["M9", 18.296, 42.481],
  ["M9", 18.296, 44.481],
  ["M9", 18.296, 46.481],
  ["M9", 18.296, 48.481],
  ["M9", 108.296, 32.481],
  ["M9", 108.296, 34.481],
  ["M9", 108.296, 36.481],
  ["M9", 108.296, 38.481],
  ["M9", 108.296, 40.481],
  ["M9", 108.296, 42.481],
  ["M9", 108.296, 44.481],
  ["M9", 108.296, 46.481],
  ["M9", 108.296, 48.481],
  ["M9", 102.296, 32.481],
  ["M9", 102.296, 34.481],
  ["M9", 102.296, 36.481],
  ["M9", 102.296, 38.481],
  ["M9", 102.296, 40.481],
  ["M9", 102.296, 42.481],
  ["M9", 102.296, 44.481],
  ["M9", 102.296, 46.481],
  ["M9", 102.296, 48.481],
  ["M9", 96.296, 32.481],
  ["M9", 96.296, 34.481],
  ["M9", 96.296, 36.481],
  ["M9", 96.296, 38.481],
  ["M9", 96.296, 40.481],
  ["M9", 96.296, 42.481],
  ["M9", 96.296, 44.481],
  ["M9", 96.296, 46.481],
  ["M9", 96.296, 48.481],
  ["M9", 186.296, 32.481],
  ["M9", 186.296, 34.481],
  ["M9", 186.296, 36.481],
  ["M9", 186.296, 38.481],
  ["M9", 186.296, 40.481],
  ["M9", 186.296, 42.481],
  ["M9", 186.296, 44.481],
  ["M9", 186.296, 46.481],
  ["M9", 186.296, 48.481],
  ["M9", 180.296, 32.481],
  ["M9", 180.296, 34.481],
  ["M9", 180.296, 36.481],
  ["M9", 180.296, 38.481],
  ["M9", 180.296, 40.481],
  ["M9", 180.296, 42.481],
  ["M9", 180.296, 44.481],
  ["M9", 180.296, 46.481],
  ["M9", 180.296, 48.481],
  ["M9", 270.296, 32.481],
  ["M9", 270.296, 34.481],
  ["M9", 270.296, 36.481],
  ["M9", 270.296, 38.481],
  ["M9", 270.296, 40.481],
  ["M9", 270.296, 42.481],
  ["M9", 270.296, 44.481],
  ["M9", 270.296, 46.481],
  ["M9", 270.296, 48.481],
  ["M9", 264.296, 32.481],
  ["M9", 264.296, 34.481],
  ["M9", 264.296, 36.481],
  ["M9", 264.296, 38.481],
  ["M9", 264.296, 40.481],
  ["M9", 264.296, 42.481],
  ["M9", 264.296, 44.481],
  ["M9", 264.296, 46.481],
  ["M9", 264.296, 48.481],
  ["M9", 258.296, 32.481],
  ["M9", 258.296, 34.481],
  ["M9", 258.296, 36.481],
  ["M9", 258.296, 38.481],
  ["M9", 258.296, 40.481],
  ["M9", 258.296, 42.481],
  ["M9", 258.296, 44.481],
  ["M9", 258.296, 46.481],
  ["M9", 258.296, 48.481],
  ["M9", 348.296, 32.481],
  ["M9", 348.296, 34.481],
  ["M9", 348.296, 36.481],
  ["M9", 348.296, 38.481],
  ["M9", 348.296, 40.481],
  ["M9", 348.296, 42.481],
  ["M9", 348.296, 44.481],
  ["M9", 348.296, 46.481],
  ["M9", 348.296, 48.481],
  ["M9", 342.296, 32.481],
  ["M9", 342.296, 34.481],
  ["M9", 342.296, 36.481],
  ["M9", 342.296, 38.481],
  ["M9", 342.296, 40.481],
  ["M9", 342.296, 42.481],
  ["M9", 342.296, 44.481],
  ["M9", 342.296, 46.481],
  ["M9", 342.296, 48.481],
  ["M9", 336.296, 32.481],
  ["M9", 336.296, 34.481],
  ["M9", 336.296, 36.481],
  ["M9", 336.296, 38.481],
  ["M9", 336.296, 40.481],
  ["M9", 336.296, 42.481],
  ["M9", 336.296, 44.481],
  ["M9", 336.296, 46.481],
  ["M9", 336.296, 48.481],
  ["M9", 426.296, 32.481],
  ["M9", 426.296, 34.481],
  ["M9", 426.296, 36.481],
  ["M9", 426.296, 38.481],
  ["M9", 426.296, 40.481],
  ["M9", 426.296, 42.481],
  ["M9", 426.296, 44.481],
  ["M9", 426.296, 46.481],
  ["M9", 426.296, 48.481],
  ["M9", 420.296, 32.481],
  ["M9", 420.296, 34.481],
  ["M9", 420.296, 36.481],
  ["M9", 420.296, 38.481],
  ["M9", 420.296, 40.481],
  ["M9", 420.296, 42.481],
  ["M9", 420.296, 44.481],
  ["M9", 420.296, 46.481],
  ["M9", 420.296, 48.481],
  ["M9", 510.296, 32.481],
  ["M9", 510.296, 34.481],
  ["M9", 510.296, 36.481],
  ["M9", 510.296, 38.481],
  ["M9", 510.296, 40.481],
  ["M9", 510.296, 42.481],
  ["M9", 510.296, 44.481],
  ["M9", 510.296, 46.481],
  ["M9", 510.296, 48.481],
  ["M9", 504.296, 32.481],
  ["M9", 504.296, 34.481],
  ["M9", 504.296, 36.481],
  ["M9", 504.296, 38.481],
  ["M9", 504.296, 40.481],
  ["M9", 504.296, 42.481],
  ["M9", 504.296, 44.481],
  ["M9", 504.296, 46.481],
  ["M9", 504.296, 48.481],
  ["M9", 498.296, 32.481],
  ["M9", 498.296, 34.481],
  ["M9", 498.296, 36.481],
  ["M9", 498.296, 38.481],
  ["M9", 498.296, 40.481],
  ["M9", 498.296, 42.481],
  ["M9", 498.296, 44.481],
  ["M9", 498.296, 46.481],
  ["M9", 498.296, 48.481],
  ["M9", 588.296, 32.481],
  ["M9", 588.296, 34.481],
  ["M9", 588.296, 36.481],
  ["M9", 588.296, 38.481],
  ["M9", 588.296, 40.481],
  ["M9", 588.296, 42.481],
  ["M9", 588.296, 44.481],
  ["M9", 588.296, 46.481],
  ["M9", 588.296, 48.481],
  ["M9", 582.296, 32.481],
  ["M9", 582.296, 34.481],
  ["M9", 582.296, 36.481],
  ["M9", 582.296, 38.481],
  ["M9", 582.296, 40.481],
  ["M9", 582.296, 42.481],
  ["M9", 582.296, 44.481],
  ["M9", 582.296, 46.481],
  ["M9", 582.296, 48.481],
  ["M9", 576.296, 32.481],
  ["M9", 576.296, 34.481],
  ["M9", 576.296, 36.481],
  ["M9", 576.296, 38.481],
  ["M9", 576.296, 40.481],
  ["M9", 576.296, 42.481],
  ["M9", 576.296, 44.481],
  ["M9", 576.296, 46.481],
  ["M9", 576.296, 48.481],
  ["M9", 66.296, 72.481],
  ["M9", 66.296, 74.481],
  ["M9", 66.296, 76.481],
  ["M9", 66.296, 78.481],
  ["M9", 66.296, 80.481],
  ["M9", 66.296, 82.481],
  ["M9", 66.296, 84.481],
  ["M9", 66.296, 86.481],
  ["M9", 66.296, 88.481],
  ["M9", 60.296, 72.481],
  ["M9", 60.296, 74.481],
  ["M9", 60.296, 76.481],
  ["M9", 60.296, 78.481],
  ["M9", 60.296, 80.481],
  ["M9", 60.296, 82.481],
  ["M9", 60.296, 84.481],
  ["M9", 60.296, 86.481],
  ["M9", 60.296, 88.481],
  ["M9", 150.296, 72.481],
  ["M9", 150.296, 74.481],
  ["M9", 150.296, 76.481],
  ["M9", 150.296, 78.481],
  ["M9", 150.296, 80.481],
  ["M9", 150.296, 82.481],
  ["M9", 150.296, 84.481],
  ["M9", 150.296, 86.481],
  ["M9", 150.296, 88.481],
  ["M9", 144.296, 72.481],
  ["M9", 144.296, 74.481],
  ["M9", 144.296, 76.481],
  ["M9", 144.296, 78.481],
  ["M9", 144.296, 80.481],
  ["M9", 144.296, 82.481],
  ["M9", 144.296, 84.481],
  ["M9", 144.296, 86.481],
  ["M9", 144.296, 88.481],
  ["M9", 138.296, 72.481],
  ["M9", 138.296, 74.481],
  ["M9", 138.296, 76.481],
  ["M9", 138.296, 78.481],
  ["M9", 138.296, 80.481],
  ["M9", 138.296, 82.481],
  ["M9", 138.296, 84.481],
  ["M9", 138.296, 86.481],
  ["M9", 138.296, 88.481],
  ["M9", 228.296, 72.481],
  ["M9", 228.296, 74.481],
  ["M9", 228.296, 76.481],
  ["M9", 228.296, 78.481],
  ["M9", 228.296, 80.481],
  ["M9", 228.296, 82.481],
  ["M9", 228.296, 84.481],
  ["M9", 228.296, 86.481],
  ["M9", 228.296, 88.481],
  ["M9", 222.296, 72.481],
  ["M9", 222.296, 74.481],
  ["M9", 222.296, 76.481],
  ["M9", 222.296, 78.481],
  ["M9", 222.296, 80.481],
  ["M9", 222.296, 82.481],
  ["M9", 222.296, 84.481],
  ["M9", 222.296, 86.481],
  ["M9", 222.296, 88.481],
  ["M9", 216.296, 72.481],
  ["M9", 216.296, 74.481],
  ["M9", 216.296, 76.481],
  ["M9", 216.296, 78.481],
  ["M9", 216.296, 80.481],
  ["M9", 216.296, 82.481],
  ["M9", 216.296, 84.481],
  ["M9", 216.296, 86.481],
  ["M9", 216.296, 88.481],
  ["M9", 306.296, 72.481],
  ["M9", 306.296, 74.481],
  ["M9", 306.296, 76.481],
  ["M9", 306.296, 78.481],
  ["M9", 306.296, 80.481],
  ["M9", 306.296, 82.481],
  ["M9", 306.296, 84.481],
  ["M9", 306.296, 86.481],
  ["M9", 306.296, 88.481],
  ["M9", 300.296, 72.481],
  ["M9", 300.296, 74.481],
  ["M9", 300.296, 76.481],
  ["M9", 300.296, 78.481],
  ["M9", 300.296, 80.481],
  ["M9", 300.296, 82.481],
  ["M9", 300.296, 84.481],
  ["M9", 300.296, 86.481],
  ["M9", 300.296, 88.481],
  ["M9", 390.296, 72.481],
  ["M9", 390.296, 74.481],
  ["M9", 390.296, 76.481],
  ["M9", 390.296, 78.481],
  ["M9", 390.296, 80.481],
  ["M9", 390.296, 82.481],
  ["M9", 390.296, 84.481],
  ["M9", 390.296, 86.481],
  ["M9", 390.296, 88.481],
  ["M9", 384.296, 72.481],
  ["M9", 384.296, 74.481],
  ["M9", 384.296, 76.481],
  ["M9", 384.296, 78.481],
  ["M9", 384.296, 80.481],
  ["M9", 384.296, 82.481],
  ["M9", 384.296, 84.481],
  ["M9", 384.296, 86.481],
  ["M9", 384.296, 88.481],
  ["M9", 378.296, 72.481],
  ["M9", 378.296, 74.481],
  ["M9", 378.296, 76.481],
  ["M9", 378.296, 78.481],
  ["M9", 378.296, 80.481],
  ["M9", 378.296, 82.481],
  ["M9", 378.296, 84.481],
  ["M9", 378.296, 86.481],
  ["M9", 378.296, 88.481],
  ["M9", 468.296, 72.481],
  ["M9", 468.296, 74.481],
  ["M9", 468.296, 76.481],
  ["M9", 468.296, 78.481],
  ["M9", 468.296, 80.481],
  ["M9", 468.296, 82.481],
  ["M9", 468.296, 84.481],
  ["M9", 468.296, 86.481],
  ["M9", 468.296, 88.481],
  ["M9", 462.296, 72.481],
  ["M9", 462.296, 74.481],
  ["M9", 462.296, 76.481],
  ["M9", 462.296, 78.481],
  ["M9", 462.296, 80.481],
  ["M9", 462.296, 82.481],
  ["M9", 462.296, 84.481],
  ["M9", 462.296, 86.481],
  ["M9", 462.296, 88.481],
  ["M9", 456.296, 72.481],
  ["M9", 456.296, 74.481],
  ["M9", 456.296, 76.481],
  ["M9", 456.296, 78.481],
  ["M9", 456.296, 80.481],
  ["M9", 456.296, 82.481],
  ["M9", 456.296, 84.481],
  ["M9", 456.296, 86.481],
  ["M9", 456.296, 88.481],
  ["M9", 546.296, 72.481],
  ["M9", 546.296, 74.481],
  ["M9", 546.296, 76.481],
  ["M9", 546.296, 78.481],
  ["M9", 546.296, 80.481],
  ["M9", 546.296, 82.481],
  ["M9", 546.296, 84.481],
  ["M9", 546.296, 86.481],
  ["M9", 546.296, 88.481],
  ["M9", 540.296, 72.481],
  ["M9", 540.296, 74.481],
  ["M9", 540.296, 76.481],
  ["M9", 540.296, 78.481],
  ["M9", 540.296, 80.481],
  ["M9", 540.296, 82.481],
  ["M9", 540.296, 84.481],
  ["M9", 540.296, 86.481],
  ["M9", 540.296, 88.481],
  ["M9", 630.296, 72.481],
  ["M9", 630.296, 74.481],
  ["M9", 630.296, 76.481],
  ["M9", 630.296, 78.481],
  ["M9", 630.296, 80.481],
  ["M9", 630.296, 82.481],
  ["M9", 630.296, 84.481],
  ["M9", 630.296, 86.481],
  ["M9", 630.296, 88.481],
  ["M9", 624.296, 72.481],
  ["M9", 624.296, 74.481],
  ["M9", 624.296, 76.481],
  ["M9", 624.296, 78.481],
  ["M9", 624.296, 80.481],
  ["M9", 624.296, 82.481],
  ["M9", 624.296, 84.481],
  ["M9", 624.296, 86.481],
  ["M9", 624.296, 88.481],
  ["M9", 618.296, 72.481],
  ["M9", 618.296, 74.481],
  ["M9", 618.296, 76.481],
  ["M9", 618.296, 78.481],
  ["M9", 618.296, 80.481],
  ["M9", 618.296, 82.481],
  ["M9", 618.296, 84.481],
  ["M9", 618.296, 86.481],
  ["M9", 618.296, 88.481],
  ["M9", 30.296, 112.481],
  ["M9", 30.296, 114.481],
  ["M9", 30.296, 116.481],
  ["M9", 30.296, 118.481],
  ["M9", 30.296, 120.481],
  ["M9", 30.296, 122.481],
  ["M9", 30.296, 124.481],
  ["M9", 30.296, 126.481],
  ["M9", 30.296, 128.481],
  ["M9", 24.296, 112.481],
  ["M9", 24.296, 114.481],
  ["M9", 24.296, 116.481],
  ["M9", 24.296, 118.481],
  ["M9", 24.296, 120.481],
  ["M9", 24.296, 122.481],
  ["M9", 24.296, 124.481],
  ["M9", 24.296, 126.481],
  ["M9", 24.296, 128.481],
  ["M9", 18.296, 112.481],
  ["M9", 18.296, 114.481],
  ["M9", 18.296, 116.481],
  ["M9", 18.296, 118.481],
  ["M9", 18.296, 120.481],
  ["M9", 18.296, 122.481],
  ["M9", 18.296, 124.481],
  ["M9", 18.296, 126.481],
  ["M9", 18.296, 128.481],
  ["M9", 108.296, 112.481],
  ["M9", 108.296, 114.481],
  ["M9", 108.296, 116.481],
  ["M9", 108.296, 118.481],
  ["M9", 108.296, 120.481],
  ["M9", 108.296, 122.481],
  ["M9", 108.296, 124.481],
  ["M9", 108.296, 126.481],
  ["M9", 108.296, 128.481],
  ["M9", 102.296, 112.481],
  ["M9", 102.296, 114.481],
  ["M9", 102.296, 116.481],
  ["M9", 102.296, 118.481],
  ["M9", 102.296, 120.481],
  ["M9", 102.296, 122.481],
  ["M9", 102.296, 124.481],
  ["M9", 102.296, 126.481],
  ["M9", 102.296, 128.481],
  ["M9", 96.296, 112.481],
  ["M9", 96.296, 114.481],
  ["M9", 96.296, 116.481],
  ["M9", 96.296, 118.481],
  ["M9", 96.296, 120.481],
  ["M9", 96.296, 122.481],
  ["M9", 96.296, 124.481],
  ["M9", 96.296, 126.481],
  ["M9", 96.296, 128.481],
  ["M9", 186.296, 112.481],
  ["M9", 186.296, 114.481],
  ["M9", 186.296, 116.481],
  ["M9", 186.296, 118.481],
  ["M9", 186.296, 120.481],
  ["M9", 186.296, 122.481],
  ["M9", 186.296, 124.481],
  ["M9", 186.296, 126.481],
  ["M9", 186.296, 128.481],
  ["M9", 180.296, 112.481],
  ["M9", 180.296, 114.481],
  ["M9", 180.296, 116.481],
  ["M9", 180.296, 118.481],
  ["M9", 180.296, 120.481],
  ["M9", 180.296, 122.481],
  ["M9", 180.296, 124.481],
  ["M9", 180.296, 126.481],
  ["M9", 180.296, 128.481],
  ["M9", 270.296, 112.481],
  ["M9", 270.296, 114.481],
  ["M9", 270.296, 116.481],
  ["M9", 270.296, 118.481],
  ["M9", 270.296, 120.481],
  ["M9", 270.296, 122.481],
  ["M9", 270.296, 124.481],
  ["M9", 270.296, 126.481],
  ["M9", 270.296, 128.481],
  ["M9", 264.296, 112.481],
  ["M9", 264.296, 114.481],
  ["M9", 264.296, 116.481],
  ["M9", 264.296, 118.481],
  ["M9", 264.296, 120.481],
  ["M9", 264.296, 122.481],
  ["M9", 264.296, 124.481],
  ["M9", 264.296, 126.481],
  ["M9", 264.296, 128.481],
  ["M9", 258.296, 112.481],
  ["M9", 258.296, 114.481],
  ["M9", 258.296, 116.481],
  ["M9", 258.296, 118.481],
  ["M9", 258.296, 120.481],
  ["M9", 258.296, 122.481],
  ["M9", 258.296, 124.481],
  ["M9", 258.296, 126.481],
  ["M9", 258.296, 128.481],
  ["M9", 348.296, 112.481],
  ["M9", 348.296, 114.481],
  ["M9", 348.296, 116.481],
  ["M9", 348.296, 118.481],
  ["M9", 348.296, 120.481],
  ["M9", 348.296, 122.481],
  ["M9", 348.296, 124.481],
  ["M9", 348.296, 126.481],
  ["M9", 348.296, 128.481],
  ["M9", 342.296, 112.481],
  ["M9", 342.296, 114.481],
  ["M9", 342.296, 116.481],
  ["M9", 342.296, 118.481],
  ["M9", 342.296, 120.481],
  ["M9", 342.296, 122.481],
  ["M9", 342.296, 124.481],
  ["M9", 342.296, 126.481],
  ["M9", 342.296, 128.481],
  ["M9", 336.296, 112.481],
  ["M9", 336.296, 114.481],
  ["M9", 336.296, 116.481],
  ["M9", 336.296, 118.481],
  ["M9", 336.296, 120.481],
  ["M9", 336.296, 122.481],
  ["M9", 336.296, 124.481],
  ["M9", 336.296, 126.481],
  ["M9", 336.296, 128.481],
  ["M9", 426.296, 112.481],
  ["M9", 426.296, 114.481],
  ["M9", 426.296, 116.481],
  ["M9", 426.296, 118.481],
  ["M9", 426.296, 120.481],
  ["M9", 426.296, 122.481],
  ["M9", 426.296, 124.481],
  ["M9", 426.296, 126.481],
  ["M9", 426.296, 128.481],
  ["M9", 420.296, 112.481],
  ["M9", 420.296, 114.481],
  ["M9", 420.296, 116.481],
  ["M9", 420.296, 118.481],
  ["M9", 420.296, 120.481],
  ["M9", 420.296, 122.481],
  ["M9", 420.296, 124.481],
  ["M9", 420.296, 126.481],
  ["M9", 420.296, 128.481],
  ["M9", 510.296, 112.481],
  ["M9", 510.296, 114.481],
  ["M9", 510.296, 116.481],
  ["M9", 510.296, 118.481],
  ["M9", 510.296, 120.481],
  ["M9", 510.296, 122.481],
  ["M9", 510.296, 124.481],
  ["M9", 510.296, 126.481],
  ["M9", 510.296, 128.481],
  ["M9", 504.296, 112.481],
  ["M9", 504.296, 114.481],
  ["M9", 504.296, 116.481],
  ["M9", 504.296, 118.481],
  ["M9", 504.296, 120.481],
  ["M9", 504.296, 122.481],
  ["M9", 504.296, 124.481],
  ["M9", 504.296, 126.481],
  ["M9", 504.296, 128.481],
  ["M9", 498.296, 112.481],
  ["M9", 498.296, 114.481],
  ["M9", 498.296, 116.481],
  ["M9", 498.296, 118.481],
  ["M9", 498.296, 120.481],
  ["M9", 498.296, 122.481],
  ["M9", 498.296, 124.481],
  ["M9", 498.296, 126.481],
  ["M9", 498.296, 128.481],
  ["M9", 588.296, 112.481],
  ["M9", 588.296, 114.481],
  ["M9", 588.296, 116.481],
  ["M9", 588.296, 118.481],
  ["M9", 588.296, 120.481],
  ["M9", 588.296, 122.481],
  ["M9", 588.296, 124.481],
  ["M9", 588.296, 126.481],
  ["M9", 588.296, 128.481],
  ["M9", 582.296, 112.481],
  ["M9", 582.296, 114.481],
  ["M9", 582.296, 116.481],
  ["M9", 582.296, 118.481],
  ["M9", 582.296, 120.481],
  ["M9", 582.296, 122.481],
  ["M9", 582.296, 124.481],
  ["M9", 582.296, 126.481],
  ["M9", 582.296, 128.481],
  ["M9", 576.296, 112.481],
  ["M9", 576.296, 114.481],
  ["M9", 576.296, 116.481],
  ["M9", 576.296, 118.481],
  ["M9", 576.296, 120.481],
  ["M9", 576.296, 122.481],
  ["M9", 576.296, 124.481],
  ["M9", 576.296, 126.481],
  ["M9", 576.296, 128.481],
  ["M9", 66.296, 152.481],
  ["M9", 66.296, 154.481],
  ["M9", 66.296, 156.481],
  ["M9", 66.296, 158.481],
  ["M9", 66.296, 160.481],
  ["M9", 66.296, 162.481],
  ["M9", 66.296, 164.481],
  ["M9", 66.296, 166.481],
  ["M9", 66.296, 168.481],
  ["M9", 60.296, 152.481],
  ["M9", 60.296, 154.481],
  ["M9", 60.296, 156.481],
  ["M9", 60.296, 158.481],
  ["M9", 60.296, 160.481],
  ["M9", 60.296, 162.481],
  ["M9", 60.296, 164.481],
  ["M9", 60.296, 166.481],
  ["M9", 60.296, 168.481],
  ["M9", 150.296, 152.481],
  ["M9", 150.296, 154.481],
  ["M9", 150.296, 156.481],
  ["M9", 150.296, 158.481],
  ["M9", 150.296, 160.481],
  ["M9", 150.296, 162.481],
  ["M9", 150.296, 164.481],
  ["M9", 150.296, 166.481],
  ["M9", 150.296, 168.481],
  ["M9", 144.296, 152.481],
  ["M9", 144.296, 154.481],
  ["M9", 144.296, 156.481],
  ["M9", 144.296, 158.481],
  ["M9", 144.296, 160.481],
  ["M9", 144.296, 162.481],
  ["M9", 144.296, 164.481],
  ["M9", 144.296, 166.481],
  ["M9", 144.296, 168.481],
  ["M9", 138.296, 152.481],
  ["M9", 138.296, 154.481],
  ["M9", 138.296, 156.481],
  ["M9", 138.296, 158.481],
  ["M9", 138.296, 160.481],
  ["M9", 138.296, 162.481],
  ["M9", 138.296, 164.481],
  ["M9", 138.296, 166.481],
  ["M9", 138.296, 168.481],
  ["M9", 228.296, 152.481],
  ["M9", 228.296, 154.481],
  ["M9", 228.296, 156.481],
  ["M9", 228.296, 158.481],
  ["M9", 228.296, 160.481],
  ["M9", 228.296, 162.481],
  ["M9", 228.296, 164.481],
  ["M9", 228.296, 166.481],
  ["M9", 228.296, 168.481],
  ["M9", 222.296, 152.481],
  ["M9", 222.296, 154.481],
  ["M9", 222.296, 156.481],
  ["M9", 222.296, 158.481],
  ["M9", 222.296, 160.481],
  ["M9", 222.296, 162.481],
  ["M9", 222.296, 164.481],
  ["M9", 222.296, 166.481],
  ["M9", 222.296, 168.481],
  ["M9", 216.296, 152.481],
  ["M9", 216.296, 154.481],
  ["M9", 216.296, 156.481],
  ["M9", 216.296, 158.481],
  ["M9", 216.296, 160.481],
  ["M9", 216.296, 162.481],
  ["M9", 216.296, 164.481],
  ["M9", 216.296, 166.481],
  ["M9", 216.296, 168.481],
  ["M9", 306.296, 152.481],
  ["M9", 306.296, 154.481],
  ["M9", 306.296, 156.481],
  ["M9", 306.296, 158.481],
  ["M9", 306.296, 160.481],
  ["M9", 306.296, 162.481],
  ["M9", 306.296, 164.481],
  ["M9", 306.296, 166.481],
  ["M9", 306.296, 168.481],
  ["M9", 300.296, 152.481],
  ["M9", 300.296, 154.481],
  ["M9", 300.296, 156.481],
  ["M9", 300.296, 158.481],
  ["M9", 300.296, 160.481],
  ["M9", 300.296, 162.481],
  ["M9", 300.296, 164.481],
  ["M9", 300.296, 166.481],
  ["M9", 300.296, 168.481],
  ["M9", 390.296, 152.481],
  ["M9", 390.296, 154.481],
  ["M9", 390.296, 156.481],
  ["M9", 390.296, 158.481],
  ["M9", 390.296, 160.481],
  ["M9", 390.296, 162.481],
  ["M9", 390.296, 164.481],
  ["M9", 390.296, 166.481],
  ["M9", 390.296, 168.481],
  ["M9", 384.296, 152.481],
  ["M9", 384.296, 154.481],
  ["M9", 384.296, 156.481],
  ["M9", 384.296, 158.481],
  ["M9", 384.296, 160.481],
  ["M9", 384.296, 162.481],
  ["M9", 384.296, 164.481],
  ["M9", 384.296, 166.481],
  ["M9", 384.296, 168.481],
  ["M9", 378.296, 152.481],
  ["M9", 378.296, 154.481],
  ["M9", 378.296, 156.481],
  ["M9", 378.296, 158.481],
  ["M9", 378.296, 160.481],
  ["M9", 378.296, 162.481],
  ["M9", 378.296, 164.481],
  ["M9", 378.296, 166.481],
  ["M9", 378.296, 168.481],
  ["M9", 468.296, 152.481],
  ["M9", 468.296, 154.481],
  ["M9", 468.296, 156.481],
  ["M9", 468.296, 158.481],
  ["M9", 468.296, 160.481],
  ["M9", 468.296, 162.481],
  ["M9", 468.296, 164.481],
  ["M9", 468.296, 166.481],
  ["M9", 468.296, 168.481],
  ["M9", 462.296, 152.481],
  ["M9", 462.296, 154.481],
  ["M9", 462.296, 156.481],
  ["M9", 462.296, 158.481],
  ["M9", 462.296, 160.481],
  ["M9", 462.296, 162.481],
  ["M9", 462.296, 164.481],
  ["M9", 462.296, 166.481],
  ["M9", 462.296, 168.481],
  ["M9", 456.296, 152.481],
  ["M9", 456.296, 154.481],
  ["M9", 456.296, 156.481],
  ["M9", 456.296, 158.481],
  ["M9", 456.296, 160.481],
  ["M9", 456.296, 162.481],
  ["M9", 456.296, 164.481],
  ["M9", 456.296, 166.481],
  ["M9", 456.296, 168.481],
  ["M9", 546.296, 152.481],
  ["M9", 546.296, 154.481],
  ["M9", 546.296, 156.481],
  ["M9", 546.296, 158.481],
  ["M9", 546.296, 160.481],
  ["M9", 546.296, 162.481],
  ["M9", 546.296, 164.481],
  ["M9", 546.296, 166.481],
  ["M9", 546.296, 168.481],
  ["M9", 540.296, 152.481],
  ["M9", 540.296, 154.481],
  ["M9", 540.296, 156.481],
  ["M9", 540.296, 158.481],
  ["M9", 540.296, 160.481],
  ["M9", 540.296, 162.481],
  ["M9", 540.296, 164.481],
  ["M9", 540.296, 166.481],
  ["M9", 540.296, 168.481],
  ["M9", 630.296, 152.481],
  ["M9", 630.296, 154.481],
  ["M9", 630.296, 156.481],
  ["M9", 630.296, 158.481],
  ["M9", 630.296, 160.481],
  ["M9", 630.296, 162.481],
  ["M9", 630.296, 164.481],
  ["M9", 630.296, 166.481],
  ["M9", 630.296, 168.481],
  ["M9", 624.296, 152.481],
  ["M9", 624.296, 154.481],
  ["M9", 624.296, 156.481],
  ["M9", 624.296, 158.481],
  ["M9", 624.296, 160.481],
  ["M9", 624.296, 162.481],
  ["M9", 624.296, 164.481],
  ["M9", 624.296, 166.481],
  ["M9", 624.296, 168.481],
  ["M9", 618.296, 152.481],
  ["M9", 618.296, 154.481],
  ["M9", 618.296, 156.481],
  ["M9", 618.296, 158.481],
  ["M9", 618.296, 160.481],
  ["M9", 618.296, 162.481],
  ["M9", 618.296, 164.481],
  ["M9", 618.296, 166.481],
  ["M9", 618.296, 168.481]
]
sources.VSS = [
  ["M9", 69.296, 32.481],
  ["M9", 69.296, 34.481],
  ["M9", 69.296, 36.481],
  ["M9", 69.296, 38.481],
  ["M9", 69.296, 40.481],
  ["M9", 69.296, 42.481],
  ["M9", 69.296, 44.481],
  ["M9", 69.296, 46.481],
  ["M9", 69.296, 48.481],
  ["M9", 63.296, 32.481],
  ["M9", 63.296, 34.481],
  ["M9", 63.296, 36.481],
  ["M9", 63.296, 38.481],
  ["M9", 63.296, 40.481],
  ["M9", 63.296, 42.481],
  ["M9", 63.296, 44.481],
  ["M9", 63.296, 46.481],
  ["M9", 63.296, 48.481],
  ["M9", 57.296, 32.481],
  ["M9", 57.296, 34.481],
  ["M9", 57.296, 36.481],
  ["M9", 57.296, 38.481],
  ["M9", 57.296, 40.481],
  ["M9", 57.296, 42.481],
  ["M9", 57.296, 44.481],
  ["M9", 57.296, 46.481],
  ["M9", 57.296, 48.481],
  ["M9", 147.296, 32.481],
  ["M9", 147.296, 34.481],
  ["M9", 147.296, 36.481],
  ["M9", 147.296, 38.481],
  ["M9", 147.296, 40.481],
  ["M9", 147.296, 42.481],
  ["M9", 147.296, 44.481],
  ["M9", 147.296, 46.481],
  ["M9", 147.296, 48.481],
  ["M9", 141.296, 32.481],
  ["M9", 141.296, 34.481],
  ["M9", 141.296, 36.481],
  ["M9", 141.296, 38.481],
  ["M9", 141.296, 40.481],
  ["M9", 141.296, 42.481],
  ["M9", 141.296, 44.481],
  ["M9", 141.296, 46.481],
  ["M9", 141.296, 48.481],
  ["M9", 231.296, 32.481],
  ["M9", 231.296, 34.481],
  ["M9", 231.296, 36.481],
  ["M9", 231.296, 38.481],
  ["M9", 231.296, 40.481],
  ["M9", 231.296, 42.481],
  ["M9", 231.296, 44.481],
  ["M9", 231.296, 46.481],
  ["M9", 231.296, 48.481],
  ["M9", 225.296, 32.481],
  ["M9", 225.296, 34.481],
  ["M9", 225.296, 36.481],
  ["M9", 225.296, 38.481],
  ["M9", 225.296, 40.481],
  ["M9", 225.296, 42.481],
  ["M9", 225.296, 44.481],
  ["M9", 225.296, 46.481],
  ["M9", 225.296, 48.481],
  ["M9", 219.296, 32.481],
  ["M9", 219.296, 34.481],
  ["M9", 219.296, 36.481],
  ["M9", 219.296, 38.481],
  ["M9", 219.296, 40.481],
  ["M9", 219.296, 42.481],
  ["M9", 219.296, 44.481],
  ["M9", 219.296, 46.481],
  ["M9", 219.296, 48.481],
  ["M9", 309.296, 32.481],
  ["M9", 309.296, 34.481],
  ["M9", 309.296, 36.481],
  ["M9", 309.296, 38.481],
  ["M9", 309.296, 40.481],
  ["M9", 309.296, 42.481],
  ["M9", 309.296, 44.481],
  ["M9", 309.296, 46.481],
  ["M9", 309.296, 48.481],
  ["M9", 303.296, 32.481],
  ["M9", 303.296, 34.481],
  ["M9", 303.296, 36.481],
  ["M9", 303.296, 38.481],
  ["M9", 303.296, 40.481],
  ["M9", 303.296, 42.481],
  ["M9", 303.296, 44.481],
  ["M9", 303.296, 46.481],
  ["M9", 303.296, 48.481],
  ["M9", 297.296, 32.481],
  ["M9", 297.296, 34.481],
  ["M9", 297.296, 36.481],
  ["M9", 297.296, 38.481],
  ["M9", 297.296, 40.481],
  ["M9", 297.296, 42.481],
  ["M9", 297.296, 44.481],
  ["M9", 297.296, 46.481],
  ["M9", 297.296, 48.481],
  ["M9", 387.296, 32.481],
  ["M9", 387.296, 34.481],
  ["M9", 387.296, 36.481],
  ["M9", 387.296, 38.481],
  ["M9", 387.296, 40.481],
  ["M9", 387.296, 42.481],
  ["M9", 387.296, 44.481],
  ["M9", 387.296, 46.481],
  ["M9", 387.296, 48.481],
  ["M9", 381.296, 32.481],
  ["M9", 381.296, 34.481],
  ["M9", 381.296, 36.481],
  ["M9", 381.296, 38.481],
  ["M9", 381.296, 40.481],
  ["M9", 381.296, 42.481],
  ["M9", 381.296, 44.481],
  ["M9", 381.296, 46.481],
  ["M9", 381.296, 48.481],
  ["M9", 471.296, 32.481],
  ["M9", 471.296, 34.481],
  ["M9", 471.296, 36.481],
  ["M9", 471.296, 38.481],
  ["M9", 471.296, 40.481],
  ["M9", 471.296, 42.481],
  ["M9", 471.296, 44.481],
  ["M9", 471.296, 46.481],
  ["M9", 471.296, 48.481],
  ["M9", 465.296, 32.481],
  ["M9", 465.296, 34.481],
  ["M9", 465.296, 36.481],
  ["M9", 465.296, 38.481],
  ["M9", 465.296, 40.481],
  ["M9", 465.296, 42.481],
  ["M9", 465.296, 44.481],
  ["M9", 465.296, 46.481],
  ["M9", 465.296, 48.481],
  ["M9", 459.296, 32.481],
  ["M9", 459.296, 34.481],
  ["M9", 459.296, 36.481],
  ["M9", 459.296, 38.481],
  ["M9", 459.296, 40.481],
  ["M9", 459.296, 42.481],
  ["M9", 459.296, 44.481],
  ["M9", 459.296, 46.481],
  ["M9", 459.296, 48.481],
  ["M9", 549.296, 32.481],
  ["M9", 549.296, 34.481],
  ["M9", 549.296, 36.481],
  ["M9", 549.296, 38.481],
  ["M9", 549.296, 40.481],
  ["M9", 549.296, 42.481],
  ["M9", 549.296, 44.481],
  ["M9", 549.296, 46.481],
  ["M9", 549.296, 48.481],
  ["M9", 543.296, 32.481],
  ["M9", 543.296, 34.481],
  ["M9", 543.296, 36.481],
  ["M9", 543.296, 38.481],
  ["M9", 543.296, 40.481],
  ["M9", 543.296, 42.481],
  ["M9", 543.296, 44.481],
  ["M9", 543.296, 46.481],
  ["M9", 543.296, 48.481],
  ["M9", 537.296, 32.481],
  ["M9", 537.296, 34.481],
  ["M9", 537.296, 36.481],
  ["M9", 537.296, 38.481],
  ["M9", 537.296, 40.481],
  ["M9", 537.296, 42.481],
  ["M9", 537.296, 44.481],
  ["M9", 537.296, 46.481],
  ["M9", 537.296, 48.481],
  ["M9", 627.296, 32.481],
  ["M9", 627.296, 34.481],
  ["M9", 627.296, 36.481],
  ["M9", 627.296, 38.481],
  ["M9", 627.296, 40.481],
  ["M9", 627.296, 42.481],
  ["M9", 627.296, 44.481],
  ["M9", 627.296, 46.481],
  ["M9", 627.296, 48.481],
  ["M9", 621.296, 32.481],
  ["M9", 621.296, 34.481],
  ["M9", 621.296, 36.481],
  ["M9", 621.296, 38.481],
  ["M9", 621.296, 40.481],
  ["M9", 621.296, 42.481],
  ["M9", 621.296, 44.481],
  ["M9", 621.296, 46.481],
  ["M9", 621.296, 48.481],
  ["M9", 27.296, 72.481],
  ["M9", 27.296, 74.481],
  ["M9", 27.296, 76.481],
  ["M9", 27.296, 78.481],
  ["M9", 27.296, 80.481],
  ["M9", 27.296, 82.481],
  ["M9", 27.296, 84.481],
  ["M9", 27.296, 86.481],
  ["M9", 27.296, 88.481],
  ["M9", 21.296, 72.481],
  ["M9", 21.296, 74.481],
  ["M9", 21.296, 76.481],
  ["M9", 21.296, 78.481],
  ["M9", 21.296, 80.481],
  ["M9", 21.296, 82.481],
  ["M9", 21.296, 84.481],
  ["M9", 21.296, 86.481],
  ["M9", 21.296, 88.481],
  ["M9", 111.296, 72.481],
  ["M9", 111.296, 74.481],
  ["M9", 111.296, 76.481],
  ["M9", 111.296, 78.481],
  ["M9", 111.296, 80.481],
  ["M9", 111.296, 82.481],
  ["M9", 111.296, 84.481],
  ["M9", 111.296, 86.481],
  ["M9", 111.296, 88.481],
  ["M9", 105.296, 72.481],
  ["M9", 105.296, 74.481],
  ["M9", 105.296, 76.481],
  ["M9", 105.296, 78.481],
  ["M9", 105.296, 80.481],
  ["M9", 105.296, 82.481],
  ["M9", 105.296, 84.481],
  ["M9", 105.296, 86.481],
  ["M9", 105.296, 88.481],
  ["M9", 99.296, 72.481],
  ["M9", 99.296, 74.481],
  ["M9", 99.296, 76.481],
  ["M9", 99.296, 78.481],
  ["M9", 99.296, 80.481],
  ["M9", 99.296, 82.481],
  ["M9", 99.296, 84.481],
  ["M9", 99.296, 86.481],
  ["M9", 99.296, 88.481],
  ["M9", 189.296, 72.481],
  ["M9", 189.296, 74.481],
  ["M9", 189.296, 76.481],
  ["M9", 189.296, 78.481],
  ["M9", 189.296, 80.481],
  ["M9", 189.296, 82.481],
  ["M9", 189.296, 84.481],
  ["M9", 189.296, 86.481],
  ["M9", 189.296, 88.481],
  ["M9", 183.296, 72.481],
  ["M9", 183.296, 74.481],
  ["M9", 183.296, 76.481],
  ["M9", 183.296, 78.481],
  ["M9", 183.296, 80.481],
  ["M9", 183.296, 82.481],
  ["M9", 183.296, 84.481],
  ["M9", 183.296, 86.481],
  ["M9", 183.296, 88.481],
  ["M9", 177.296, 72.481],
  ["M9", 177.296, 74.481],
  ["M9", 177.296, 76.481],
  ["M9", 177.296, 78.481],
  ["M9", 177.296, 80.481],
  ["M9", 177.296, 82.481],
  ["M9", 177.296, 84.481],
  ["M9", 177.296, 86.481],
  ["M9", 177.296, 88.481],
  ["M9", 267.296, 72.481],
  ["M9", 267.296, 74.481],
  ["M9", 267.296, 76.481],
  ["M9", 267.296, 78.481],
  ["M9", 267.296, 80.481],
  ["M9", 267.296, 82.481],
  ["M9", 267.296, 84.481],
  ["M9", 267.296, 86.481],
  ["M9", 267.296, 88.481],
  ["M9", 261.296, 72.481],
  ["M9", 261.296, 74.481],
  ["M9", 261.296, 76.481],
  ["M9", 261.296, 78.481],
  ["M9", 261.296, 80.481],
  ["M9", 261.296, 82.481],
  ["M9", 261.296, 84.481],
  ["M9", 261.296, 86.481],
  ["M9", 261.296, 88.481],
  ["M9", 351.296, 72.481],
  ["M9", 351.296, 74.481],
  ["M9", 351.296, 76.481],
  ["M9", 351.296, 78.481],
  ["M9", 351.296, 80.481],
  ["M9", 351.296, 82.481],
  ["M9", 351.296, 84.481],
  ["M9", 351.296, 86.481],
  ["M9", 351.296, 88.481],
  ["M9", 345.296, 72.481],
  ["M9", 345.296, 74.481],
  ["M9", 345.296, 76.481],
  ["M9", 345.296, 78.481],
  ["M9", 345.296, 80.481],
  ["M9", 345.296, 82.481],
  ["M9", 345.296, 84.481],
  ["M9", 345.296, 86.481],
  ["M9", 345.296, 88.481],
  ["M9", 339.296, 72.481],
  ["M9", 339.296, 74.481],
  ["M9", 339.296, 76.481],
  ["M9", 339.296, 78.481],
  ["M9", 339.296, 80.481],
  ["M9", 339.296, 82.481],
  ["M9", 339.296, 84.481],
  ["M9", 339.296, 86.481],
  ["M9", 339.296, 88.481],
  ["M9", 429.296, 72.481],
  ["M9", 429.296, 74.481],
  ["M9", 429.296, 76.481],
  ["M9", 429.296, 78.481],
  ["M9", 429.296, 80.481],
  ["M9", 429.296, 82.481],
  ["M9", 429.296, 84.481],
  ["M9", 429.296, 86.481],
  ["M9", 429.296, 88.481],
  ["M9", 423.296, 72.481],
  ["M9", 423.296, 74.481],
  ["M9", 423.296, 76.481],
  ["M9", 423.296, 78.481],
  ["M9", 423.296, 80.481],
  ["M9", 423.296, 82.481],
  ["M9", 423.296, 84.481],
  ["M9", 423.296, 86.481],
  ["M9", 423.296, 88.481],
  ["M9", 417.296, 72.481],
  ["M9", 417.296, 74.481],
  ["M9", 417.296, 76.481],
  ["M9", 417.296, 78.481],
  ["M9", 417.296, 80.481],
  ["M9", 417.296, 82.481],
  ["M9", 417.296, 84.481],
  ["M9", 417.296, 86.481],
  ["M9", 417.296, 88.481],
  ["M9", 507.296, 72.481],
  ["M9", 507.296, 74.481],
  ["M9", 507.296, 76.481],
  ["M9", 507.296, 78.481],
  ["M9", 507.296, 80.481],
  ["M9", 507.296, 82.481],
  ["M9", 507.296, 84.481],
  ["M9", 507.296, 86.481],
  ["M9", 507.296, 88.481],
  ["M9", 501.296, 72.481],
  ["M9", 501.296, 74.481],
  ["M9", 501.296, 76.481],
  ["M9", 501.296, 78.481],
  ["M9", 501.296, 80.481],
  ["M9", 501.296, 82.481],
  ["M9", 501.296, 84.481],
  ["M9", 501.296, 86.481],
  ["M9", 501.296, 88.481],
  ["M9", 591.296, 72.481],
  ["M9", 591.296, 74.481],
  ["M9", 591.296, 76.481],
  ["M9", 591.296, 78.481],
  ["M9", 591.296, 80.481],
  ["M9", 591.296, 82.481],
  ["M9", 591.296, 84.481],
  ["M9", 591.296, 86.481],
  ["M9", 591.296, 88.481],
  ["M9", 585.296, 72.481],
  ["M9", 585.296, 74.481],
  ["M9", 585.296, 76.481],
  ["M9", 585.296, 78.481],
  ["M9", 585.296, 80.481],
  ["M9", 585.296, 82.481],
  ["M9", 585.296, 84.481],
  ["M9", 585.296, 86.481],
  ["M9", 585.296, 88.481],
  ["M9", 579.296, 72.481],
  ["M9", 579.296, 74.481],
  ["M9", 579.296, 76.481],
  ["M9", 579.296, 78.481],
  ["M9", 579.296, 80.481],
  ["M9", 579.296, 82.481],
  ["M9", 579.296, 84.481],
  ["M9", 579.296, 86.481],
  ["M9", 579.296, 88.481],
  ["M9", 69.296, 112.481],
  ["M9", 69.296, 114.481],
  ["M9", 69.296, 116.481],
  ["M9", 69.296, 118.481],
  ["M9", 69.296, 120.481],
  ["M9", 69.296, 122.481],
  ["M9", 69.296, 124.481],
  ["M9", 69.296, 126.481],
  ["M9", 69.296, 128.481],
  ["M9", 63.296, 112.481],
  ["M9", 63.296, 114.481],
  ["M9", 63.296, 116.481],
  ["M9", 63.296, 118.481],
  ["M9", 63.296, 120.481],
  ["M9", 63.296, 122.481],
  ["M9", 63.296, 124.481],
  ["M9", 63.296, 126.481],
  ["M9", 63.296, 128.481],
  ["M9", 57.296, 112.481],
  ["M9", 57.296, 114.481],
  ["M9", 57.296, 116.481],
  ["M9", 57.296, 118.481],
  ["M9", 57.296, 120.481],
  ["M9", 57.296, 122.481],
  ["M9", 57.296, 124.481],
  ["M9", 57.296, 126.481],
  ["M9", 57.296, 128.481],
  ["M9", 147.296, 112.481],
  ["M9", 147.296, 114.481],
  ["M9", 147.296, 116.481],
  ["M9", 147.296, 118.481],
  ["M9", 147.296, 120.481],
  ["M9", 147.296, 122.481],
  ["M9", 147.296, 124.481],
  ["M9", 147.296, 126.481],
  ["M9", 147.296, 128.481],
  ["M9", 141.296, 112.481],
  ["M9", 141.296, 114.481],
  ["M9", 141.296, 116.481],
  ["M9", 141.296, 118.481],
  ["M9", 141.296, 120.481],
  ["M9", 141.296, 122.481],
  ["M9", 141.296, 124.481],
  ["M9", 141.296, 126.481],
  ["M9", 141.296, 128.481],
  ["M9", 231.296, 112.481],
  ["M9", 231.296, 114.481],
  ["M9", 231.296, 116.481],
  ["M9", 231.296, 118.481],
  ["M9", 231.296, 120.481],
  ["M9", 231.296, 122.481],
  ["M9", 231.296, 124.481],
  ["M9", 231.296, 126.481],
  ["M9", 231.296, 128.481],
  ["M9", 225.296, 112.481],
  ["M9", 225.296, 114.481],
  ["M9", 225.296, 116.481],
  ["M9", 225.296, 118.481],
  ["M9", 225.296, 120.481],
  ["M9", 225.296, 122.481],
  ["M9", 225.296, 124.481],
  ["M9", 225.296, 126.481],
  ["M9", 225.296, 128.481],
  ["M9", 219.296, 112.481],
  ["M9", 219.296, 114.481],
  ["M9", 219.296, 116.481],
  ["M9", 219.296, 118.481],
  ["M9", 219.296, 120.481],
  ["M9", 219.296, 122.481],
  ["M9", 219.296, 124.481],
  ["M9", 219.296, 126.481],
  ["M9", 219.296, 128.481],
  ["M9", 309.296, 112.481],
  ["M9", 309.296, 114.481],
  ["M9", 309.296, 116.481],
  ["M9", 309.296, 118.481],
  ["M9", 309.296, 120.481],
  ["M9", 309.296, 122.481],
  ["M9", 309.296, 124.481],
  ["M9", 309.296, 126.481],
  ["M9", 309.296, 128.481],
  ["M9", 303.296, 112.481],
  ["M9", 303.296, 114.481],
  ["M9", 303.296, 116.481],
  ["M9", 303.296, 118.481],
  ["M9", 303.296, 120.481],
  ["M9", 303.296, 122.481],
  ["M9", 303.296, 124.481],
  ["M9", 303.296, 126.481],
  ["M9", 303.296, 128.481],
  ["M9", 297.296, 112.481],
  ["M9", 297.296, 114.481],
  ["M9", 297.296, 116.481],
  ["M9", 297.296, 118.481],
  ["M9", 297.296, 120.481],
  ["M9", 297.296, 122.481],
  ["M9", 297.296, 124.481],
  ["M9", 297.296, 126.481],
  ["M9", 297.296, 128.481],
  ["M9", 387.296, 112.481],
  ["M9", 387.296, 114.481],
  ["M9", 387.296, 116.481],
  ["M9", 387.296, 118.481],
  ["M9", 387.296, 120.481],
  ["M9", 387.296, 122.481],
  ["M9", 387.296, 124.481],
  ["M9", 387.296, 126.481],
  ["M9", 387.296, 128.481],
  ["M9", 381.296, 112.481],
  ["M9", 381.296, 114.481],
  ["M9", 381.296, 116.481],
  ["M9", 381.296, 118.481],
  ["M9", 381.296, 120.481],
  ["M9", 381.296, 122.481],
  ["M9", 381.296, 124.481],
  ["M9", 381.296, 126.481],
  ["M9", 381.296, 128.481],
  ["M9", 471.296, 112.481],
  ["M9", 471.296, 114.481],
  ["M9", 471.296, 116.481],
  ["M9", 471.296, 118.481],
  ["M9", 471.296, 120.481],
  ["M9", 471.296, 122.481],
  ["M9", 471.296, 124.481],
  ["M9", 471.296, 126.481],
  ["M9", 471.296, 128.481],
  ["M9", 465.296, 112.481],
  ["M9", 465.296, 114.481],
  ["M9", 465.296, 116.481],
  ["M9", 465.296, 118.481],
  ["M9", 465.296, 120.481],
  ["M9", 465.296, 122.481],
  ["M9", 465.296, 124.481],
  ["M9", 465.296, 126.481],
  ["M9", 465.296, 128.481],
  ["M9", 459.296, 112.481],
  ["M9", 459.296, 114.481],
  ["M9", 459.296, 116.481],
  ["M9", 459.296, 118.481],
  ["M9", 459.296, 120.481],
  ["M9", 459.296, 122.481],
  ["M9", 459.296, 124.481],
  ["M9", 459.296, 126.481],
  ["M9", 459.296, 128.481],
  ["M9", 549.296, 112.481],
  ["M9", 549.296, 114.481],
  ["M9", 549.296, 116.481],
  ["M9", 549.296, 118.481],
  ["M9", 549.296, 120.481],
  ["M9", 549.296, 122.481],
  ["M9", 549.296, 124.481],
  ["M9", 549.296, 126.481],
  ["M9", 549.296, 128.481],
  ["M9", 543.296, 112.481],
  ["M9", 543.296, 114.481],
  ["M9", 543.296, 116.481],
  ["M9", 543.296, 118.481],
  ["M9", 543.296, 120.481],
  ["M9", 543.296, 122.481],
  ["M9", 543.296, 124.481],
  ["M9", 543.296, 126.481],
  ["M9", 543.296, 128.481],
  ["M9", 537.296, 112.481],
  ["M9", 537.296, 114.481],
  ["M9", 537.296, 116.481],
  ["M9", 537.296, 118.481],
  ["M9", 537.296, 120.481],
  ["M9", 537.296, 122.481],
  ["M9", 537.296, 124.481],
  ["M9", 537.296, 126.481],
  ["M9", 537.296, 128.481],
  ["M9", 627.296, 112.481],
  ["M9", 627.296, 114.481],
  ["M9", 627.296, 116.481],
  ["M9", 627.296, 118.481],
  ["M9", 627.296, 120.481],
  ["M9", 627.296, 122.481],
  ["M9", 627.296, 124.481],
  ["M9", 627.296, 126.481],
  ["M9", 627.296, 128.481],
  ["M9", 621.296, 112.481],
  ["M9", 621.296, 114.481],
  ["M9", 621.296, 116.481],
  ["M9", 621.296, 118.481],
  ["M9", 621.296, 120.481],
  ["M9", 621.296, 122.481],
  ["M9", 621.296, 124.481],
  ["M9", 621.296, 126.481],
  ["M9", 621.296, 128.481],
  ["M9", 27.296, 152.481],
  ["M9", 27.296, 154.481],
  ["M9", 27.296, 156.481],
  ["M9", 27.296, 158.481],
  ["M9", 27.296, 160.481],
  ["M9", 27.296, 162.481],
  ["M9", 27.296, 164.481],
  ["M9", 27.296, 166.481],
  ["M9", 27.296, 168.481],
  ["M9", 21.296, 152.481],
  ["M9", 21.296, 154.481],
  ["M9", 21.296, 156.481],
  ["M9", 21.296, 158.481],
  ["M9", 21.296, 160.481],
  ["M9", 21.296, 162.481],
  ["M9", 21.296, 164.481],
  ["M9", 21.296, 166.481],
  ["M9", 21.296, 168.481],
  ["M9", 111.296, 152.481],
  ["M9", 111.296, 154.481],
  ["M9", 111.296, 156.481],
  ["M9", 111.296, 158.481],
  ["M9", 111.296, 160.481],
  ["M9", 111.296, 162.481],
  ["M9", 111.296, 164.481],
  ["M9", 111.296, 166.481],
  ["M9", 111.296, 168.481],
  ["M9", 105.296, 152.481],
  ["M9", 105.296, 154.481],
  ["M9", 105.296, 156.481],
  ["M9", 105.296, 158.481],
  ["M9", 105.296, 160.481],
  ["M9", 105.296, 162.481],
  ["M9", 105.296, 164.481],
  ["M9", 105.296, 166.481],
  ["M9", 105.296, 168.481],
  ["M9", 99.296, 152.481],
  ["M9", 99.296, 154.481],
  ["M9", 99.296, 156.481],
  ["M9", 99.296, 158.481],
  ["M9", 99.296, 160.481],
  ["M9", 99.296, 162.481],
  ["M9", 99.296, 164.481],
  ["M9", 99.296, 166.481],
  ["M9", 99.296, 168.481],
  ["M9", 189.296, 152.481],
  ["M9", 189.296, 154.481],
  ["M9", 189.296, 156.481],
  ["M9", 189.296, 158.481],
  ["M9", 189.296, 160.481],
  ["M9", 189.296, 162.481],
  ["M9", 189.296, 164.481],
  ["M9", 189.296, 166.481],
  ["M9", 189.296, 168.481],
  ["M9", 183.296, 152.481],
  ["M9", 183.296, 154.481],
  ["M9", 183.296, 156.481],
  ["M9", 183.296, 158.481],
  ["M9", 183.296, 160.481],
  ["M9", 183.296, 162.481],
  ["M9", 183.296, 164.481],
  ["M9", 183.296, 166.481],
  ["M9", 183.296, 168.481],
  ["M9", 177.296, 152.481],
  ["M9", 177.296, 154.481],
  ["M9", 177.296, 156.481],
  ["M9", 177.296, 158.481],
  ["M9", 177.296, 160.481],
  ["M9", 177.296, 162.481],
  ["M9", 177.296, 164.481],
  ["M9", 177.296, 166.481],
  ["M9", 177.296, 168.481],
  ["M9", 267.296, 152.481],
  ["M9", 267.296, 154.481],
  ["M9", 267.296, 156.481],
  ["M9", 267.296, 158.481],
  ["M9", 267.296, 160.481],
  ["M9", 267.296, 162.481],
  ["M9", 267.296, 164.481],
  ["M9", 267.296, 166.481],
  ["M9", 267.296, 168.481],
  ["M9", 261.296, 152.481],
  ["M9", 261.296, 154.481],
  ["M9", 261.296, 156.481],
  ["M9", 261.296, 158.481],
  ["M9", 261.296, 160.481],
  ["M9", 261.296, 162.481],
  ["M9", 261.296, 164.481],
  ["M9", 261.296, 166.481],
  ["M9", 261.296, 168.481],
  ["M9", 351.296, 152.481],
  ["M9", 351.296, 154.481],
  ["M9", 351.296, 156.481],
  ["M9", 351.296, 158.481],
  ["M9", 351.296, 160.481],
  ["M9", 351.296, 162.481],
  ["M9", 351.296, 164.481],
  ["M9", 351.296, 166.481],
  ["M9", 351.296, 168.481],
  ["M9", 345.296, 152.481],
  ["M9", 345.296, 154.481],
  ["M9", 345.296, 156.481],
  ["M9", 345.296, 158.481],
  ["M9", 345.296, 160.481],
  ["M9", 345.296, 162.481],
  ["M9", 345.296, 164.481],
  ["M9", 345.296, 166.481],
  ["M9", 345.296, 168.481],
  ["M9", 339.296, 152.481],
  ["M9", 339.296, 154.481],
  ["M9", 339.296, 156.481],
  ["M9", 339.296, 158.481],
  ["M9", 339.296, 160.481],
  ["M9", 339.296, 162.481],
  ["M9", 339.296, 164.481],
  ["M9", 339.296, 166.481],
  ["M9", 339.296, 168.481],
  ["M9", 429.296, 152.481],
  ["M9", 429.296, 154.481],
  ["M9", 429.296, 156.481],
  ["M9", 429.296, 158.481],
  ["M9", 429.296, 160.481],
  ["M9", 429.296, 162.481],
  ["M9", 429.296, 164.481],
  ["M9", 429.296, 166.481],
  ["M9", 429.296, 168.481],
  ["M9", 423.296, 152.481],
  ["M9", 423.296, 154.481],
  ["M9", 423.296, 156.481],
  ["M9", 423.296, 158.481],
  ["M9", 423.296, 160.481],
  ["M9", 423.296, 162.481],
  ["M9", 423.296, 164.481],
  ["M9", 423.296, 166.481],
  ["M9", 423.296, 168.481],
  ["M9", 417.296, 152.481],
  ["M9", 417.296, 154.481],
  ["M9", 417.296, 156.481],
  ["M9", 417.296, 158.481],
  ["M9", 417.296, 160.481],
  ["M9", 417.296, 162.481],
  ["M9", 417.296, 164.481],
  ["M9", 417.296, 166.481],
  ["M9", 417.296, 168.481],
  ["M9", 507.296, 152.481],
  ["M9", 507.296, 154.481],
  ["M9", 507.296, 156.481],
  ["M9", 507.296, 158.481],
  ["M9", 507.296, 160.481],
  ["M9", 507.296, 162.481],
  ["M9", 507.296, 164.481],
  ["M9", 507.296, 166.481],
  ["M9", 507.296, 168.481],
  ["M9", 501.296, 152.481],
  ["M9", 501.296, 154.481],
  ["M9", 501.296, 156.481],
  ["M9", 501.296, 158.481],
  ["M9", 501.296, 160.481],
  ["M9", 501.296, 162.481],
  ["M9", 501.296, 164.481],
  ["M9", 501.296, 166.481],
  ["M9", 501.296, 168.481],
  ["M9", 591.296, 152.481],
  ["M9", 591.296, 154.481],
  ["M9", 591.296, 156.481],
  ["M9", 591.296, 158.481],
  ["M9", 591.296, 160.481],
  ["M9", 591.296, 162.481],
  ["M9", 591.296, 164.481],
  ["M9", 591.296, 166.481],
  ["M9", 591.296, 168.481],
  ["M9", 585.296, 152.481],
  ["M9", 585.296, 154.481],
  ["M9", 585.296, 156.481],
  ["M9", 585.296, 158.481],
  ["M9", 585.296, 160.481],
  ["M9", 585.296, 162.481],
  ["M9", 585.296, 164.481],
  ["M9", 585.296, 166.481],
  ["M9", 585.296, 168.481],
  ["M9", 579.296, 152.481],
  ["M9", 579.296, 154.481],
  ["M9", 579.296, 156.481],
  ["M9", 579.296, 158.481],
  ["M9", 579.296, 160.481],
  ["M9", 579.296, 162.481],
  ["M9", 579.296, 164.481],
  ["M9", 579.296, 166.481],
  ["M9", 579.296, 168.481]
]
