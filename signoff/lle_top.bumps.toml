# bump feed points, written by flow/lle_top/pdn.tcl from the floorplan; signoff/lle_top.bumps.toml is a copy
[power]
sources.VDD = [
  ["M9", 31.296, 18.481],
  ["M9", 31.296, 20.481],
  ["M9", 31.296, 22.481],
  ["M9", 31.296, 24.481],
  ["M9", 31.296, 26.481],
  ["M9", 31.296, 28.481],
  ["M9", 31.296, 30.481],
  ["M9", 31.296, 32.481],
  ["M9", 31.296, 34.481],
  ["M9", 23.296, 18.481],
  ["M9", 23.296, 20.481],
  ["M9", 23.296, 22.481],
  ["M9", 23.296, 24.481],
  ["M9", 23.296, 26.481],
  ["M9", 23.296, 28.481],
  ["M9", 23.296, 30.481],
  ["M9", 23.296, 32.481],
  ["M9", 23.296, 34.481],
  ["M9", 111.296, 18.481],
  ["M9", 111.296, 20.481],
  ["M9", 111.296, 22.481],
  ["M9", 111.296, 24.481],
  ["M9", 111.296, 26.481],
  ["M9", 111.296, 28.481],
  ["M9", 111.296, 30.481],
  ["M9", 111.296, 32.481],
  ["M9", 111.296, 34.481],
  ["M9", 103.296, 18.481],
  ["M9", 103.296, 20.481],
  ["M9", 103.296, 22.481],
  ["M9", 103.296, 24.481],
  ["M9", 103.296, 26.481],
  ["M9", 103.296, 28.481],
  ["M9", 103.296, 30.481],
  ["M9", 103.296, 32.481],
  ["M9", 103.296, 34.481],
  ["M9", 191.296, 18.481],
  ["M9", 191.296, 20.481],
  ["M9", 191.296, 22.481],
  ["M9", 191.296, 24.481],
  ["M9", 191.296, 26.481],
  ["M9", 191.296, 28.481],
  ["M9", 191.296, 30.481],
  ["M9", 191.296, 32.481],
  ["M9", 191.296, 34.481],
  ["M9", 183.296, 18.481],
  ["M9", 183.296, 20.481],
  ["M9", 183.296, 22.481],
  ["M9", 183.296, 24.481],
  ["M9", 183.296, 26.481],
  ["M9", 183.296, 28.481],
  ["M9", 183.296, 30.481],
  ["M9", 183.296, 32.481],
  ["M9", 183.296, 34.481],
  ["M9", 271.296, 18.481],
  ["M9", 271.296, 20.481],
  ["M9", 271.296, 22.481],
  ["M9", 271.296, 24.481],
  ["M9", 271.296, 26.481],
  ["M9", 271.296, 28.481],
  ["M9", 271.296, 30.481],
  ["M9", 271.296, 32.481],
  ["M9", 271.296, 34.481],
  ["M9", 263.296, 18.481],
  ["M9", 263.296, 20.481],
  ["M9", 263.296, 22.481],
  ["M9", 263.296, 24.481],
  ["M9", 263.296, 26.481],
  ["M9", 263.296, 28.481],
  ["M9", 263.296, 30.481],
  ["M9", 263.296, 32.481],
  ["M9", 263.296, 34.481],
  ["M9", 351.296, 18.481],
  ["M9", 351.296, 20.481],
  ["M9", 351.296, 22.481],
  ["M9", 351.296, 24.481],
  ["M9", 351.296, 26.481],
  ["M9", 351.296, 28.481],
  ["M9", 351.296, 30.481],
  ["M9", 351.296, 32.481],
  ["M9", 351.296, 34.481],
  ["M9", 343.296, 18.481],
  ["M9", 343.296, 20.481],
  ["M9", 343.296, 22.481],
  ["M9", 343.296, 24.481],
  ["M9", 343.296, 26.481],
  ["M9", 343.296, 28.481],
  ["M9", 343.296, 30.481],
  ["M9", 343.296, 32.481],
  ["M9", 343.296, 34.481],
  ["M9", 431.296, 18.481],
  ["M9", 431.296, 20.481],
  ["M9", 431.296, 22.481],
  ["M9", 431.296, 24.481],
  ["M9", 431.296, 26.481],
  ["M9", 431.296, 28.481],
  ["M9", 431.296, 30.481],
  ["M9", 431.296, 32.481],
  ["M9", 431.296, 34.481],
  ["M9", 423.296, 18.481],
  ["M9", 423.296, 20.481],
  ["M9", 423.296, 22.481],
  ["M9", 423.296, 24.481],
  ["M9", 423.296, 26.481],
  ["M9", 423.296, 28.481],
  ["M9", 423.296, 30.481],
  ["M9", 423.296, 32.481],
  ["M9", 423.296, 34.481],
  ["M9", 511.296, 18.481],
  ["M9", 511.296, 20.481],
  ["M9", 511.296, 22.481],
  ["M9", 511.296, 24.481],
  ["M9", 511.296, 26.481],
  ["M9", 511.296, 28.481],
  ["M9", 511.296, 30.481],
  ["M9", 511.296, 32.481],
  ["M9", 511.296, 34.481],
  ["M9", 503.296, 18.481],
  ["M9", 503.296, 20.481],
  ["M9", 503.296, 22.481],
  ["M9", 503.296, 24.481],
  ["M9", 503.296, 26.481],
  ["M9", 503.296, 28.481],
  ["M9", 503.296, 30.481],
  ["M9", 503.296, 32.481],
  ["M9", 503.296, 34.481],
  ["M9", 591.296, 18.481],
  ["M9", 591.296, 20.481],
  ["M9", 591.296, 22.481],
  ["M9", 591.296, 24.481],
  ["M9", 591.296, 26.481],
  ["M9", 591.296, 28.481],
  ["M9", 591.296, 30.481],
  ["M9", 591.296, 32.481],
  ["M9", 591.296, 34.481],
  ["M9", 583.296, 18.481],
  ["M9", 583.296, 20.481],
  ["M9", 583.296, 22.481],
  ["M9", 583.296, 24.481],
  ["M9", 583.296, 26.481],
  ["M9", 583.296, 28.481],
  ["M9", 583.296, 30.481],
  ["M9", 583.296, 32.481],
  ["M9", 583.296, 34.481],
  ["M9", 71.296, 58.481],
  ["M9", 71.296, 60.481],
  ["M9", 71.296, 62.481],
  ["M9", 71.296, 64.481],
  ["M9", 71.296, 66.481],
  ["M9", 71.296, 68.481],
  ["M9", 71.296, 70.481],
  ["M9", 71.296, 72.481],
  ["M9", 71.296, 74.481],
  ["M9", 63.296, 58.481],
  ["M9", 63.296, 60.481],
  ["M9", 63.296, 62.481],
  ["M9", 63.296, 64.481],
  ["M9", 63.296, 66.481],
  ["M9", 63.296, 68.481],
  ["M9", 63.296, 70.481],
  ["M9", 63.296, 72.481],
  ["M9", 63.296, 74.481],
  ["M9", 151.296, 58.481],
  ["M9", 151.296, 60.481],
  ["M9", 151.296, 62.481],
  ["M9", 151.296, 64.481],
  ["M9", 151.296, 66.481],
  ["M9", 151.296, 68.481],
  ["M9", 151.296, 70.481],
  ["M9", 151.296, 72.481],
  ["M9", 151.296, 74.481],
  ["M9", 143.296, 58.481],
  ["M9", 143.296, 60.481],
  ["M9", 143.296, 62.481],
  ["M9", 143.296, 64.481],
  ["M9", 143.296, 66.481],
  ["M9", 143.296, 68.481],
  ["M9", 143.296, 70.481],
  ["M9", 143.296, 72.481],
  ["M9", 143.296, 74.481],
  ["M9", 231.296, 58.481],
  ["M9", 231.296, 60.481],
  ["M9", 231.296, 62.481],
  ["M9", 231.296, 64.481],
  ["M9", 231.296, 66.481],
  ["M9", 231.296, 68.481],
  ["M9", 231.296, 70.481],
  ["M9", 231.296, 72.481],
  ["M9", 231.296, 74.481],
  ["M9", 223.296, 58.481],
  ["M9", 223.296, 60.481],
  ["M9", 223.296, 62.481],
  ["M9", 223.296, 64.481],
  ["M9", 223.296, 66.481],
  ["M9", 223.296, 68.481],
  ["M9", 223.296, 70.481],
  ["M9", 223.296, 72.481],
  ["M9", 223.296, 74.481],
  ["M9", 311.296, 58.481],
  ["M9", 311.296, 60.481],
  ["M9", 311.296, 62.481],
  ["M9", 311.296, 64.481],
  ["M9", 311.296, 66.481],
  ["M9", 311.296, 68.481],
  ["M9", 311.296, 70.481],
  ["M9", 311.296, 72.481],
  ["M9", 311.296, 74.481],
  ["M9", 303.296, 58.481],
  ["M9", 303.296, 60.481],
  ["M9", 303.296, 62.481],
  ["M9", 303.296, 64.481],
  ["M9", 303.296, 66.481],
  ["M9", 303.296, 68.481],
  ["M9", 303.296, 70.481],
  ["M9", 303.296, 72.481],
  ["M9", 303.296, 74.481],
  ["M9", 391.296, 58.481],
  ["M9", 391.296, 60.481],
  ["M9", 391.296, 62.481],
  ["M9", 391.296, 64.481],
  ["M9", 391.296, 66.481],
  ["M9", 391.296, 68.481],
  ["M9", 391.296, 70.481],
  ["M9", 391.296, 72.481],
  ["M9", 391.296, 74.481],
  ["M9", 383.296, 58.481],
  ["M9", 383.296, 60.481],
  ["M9", 383.296, 62.481],
  ["M9", 383.296, 64.481],
  ["M9", 383.296, 66.481],
  ["M9", 383.296, 68.481],
  ["M9", 383.296, 70.481],
  ["M9", 383.296, 72.481],
  ["M9", 383.296, 74.481],
  ["M9", 471.296, 58.481],
  ["M9", 471.296, 60.481],
  ["M9", 471.296, 62.481],
  ["M9", 471.296, 64.481],
  ["M9", 471.296, 66.481],
  ["M9", 471.296, 68.481],
  ["M9", 471.296, 70.481],
  ["M9", 471.296, 72.481],
  ["M9", 471.296, 74.481],
  ["M9", 463.296, 58.481],
  ["M9", 463.296, 60.481],
  ["M9", 463.296, 62.481],
  ["M9", 463.296, 64.481],
  ["M9", 463.296, 66.481],
  ["M9", 463.296, 68.481],
  ["M9", 463.296, 70.481],
  ["M9", 463.296, 72.481],
  ["M9", 463.296, 74.481],
  ["M9", 551.296, 58.481],
  ["M9", 551.296, 60.481],
  ["M9", 551.296, 62.481],
  ["M9", 551.296, 64.481],
  ["M9", 551.296, 66.481],
  ["M9", 551.296, 68.481],
  ["M9", 551.296, 70.481],
  ["M9", 551.296, 72.481],
  ["M9", 551.296, 74.481],
  ["M9", 543.296, 58.481],
  ["M9", 543.296, 60.481],
  ["M9", 543.296, 62.481],
  ["M9", 543.296, 64.481],
  ["M9", 543.296, 66.481],
  ["M9", 543.296, 68.481],
  ["M9", 543.296, 70.481],
  ["M9", 543.296, 72.481],
  ["M9", 543.296, 74.481],
  ["M9", 631.296, 58.481],
  ["M9", 631.296, 60.481],
  ["M9", 631.296, 62.481],
  ["M9", 631.296, 64.481],
  ["M9", 631.296, 66.481],
  ["M9", 631.296, 68.481],
  ["M9", 631.296, 70.481],
  ["M9", 631.296, 72.481],
  ["M9", 631.296, 74.481],
  ["M9", 623.296, 58.481],
  ["M9", 623.296, 60.481],
  ["M9", 623.296, 62.481],
  ["M9", 623.296, 64.481],
  ["M9", 623.296, 66.481],
  ["M9", 623.296, 68.481],
  ["M9", 623.296, 70.481],
  ["M9", 623.296, 72.481],
  ["M9", 623.296, 74.481],
  ["M9", 31.296, 98.481],
  ["M9", 31.296, 100.481],
  ["M9", 31.296, 102.481],
  ["M9", 31.296, 104.481],
  ["M9", 31.296, 106.481],
  ["M9", 31.296, 108.481],
  ["M9", 31.296, 110.481],
  ["M9", 31.296, 112.481],
  ["M9", 31.296, 114.481],
  ["M9", 23.296, 98.481],
  ["M9", 23.296, 100.481],
  ["M9", 23.296, 102.481],
  ["M9", 23.296, 104.481],
  ["M9", 23.296, 106.481],
  ["M9", 23.296, 108.481],
  ["M9", 23.296, 110.481],
  ["M9", 23.296, 112.481],
  ["M9", 23.296, 114.481],
  ["M9", 111.296, 98.481],
  ["M9", 111.296, 100.481],
  ["M9", 111.296, 102.481],
  ["M9", 111.296, 104.481],
  ["M9", 111.296, 106.481],
  ["M9", 111.296, 108.481],
  ["M9", 111.296, 110.481],
  ["M9", 111.296, 112.481],
  ["M9", 111.296, 114.481],
  ["M9", 103.296, 98.481],
  ["M9", 103.296, 100.481],
  ["M9", 103.296, 102.481],
  ["M9", 103.296, 104.481],
  ["M9", 103.296, 106.481],
  ["M9", 103.296, 108.481],
  ["M9", 103.296, 110.481],
  ["M9", 103.296, 112.481],
  ["M9", 103.296, 114.481],
  ["M9", 191.296, 98.481],
  ["M9", 191.296, 100.481],
  ["M9", 191.296, 102.481],
  ["M9", 191.296, 104.481],
  ["M9", 191.296, 106.481],
  ["M9", 191.296, 108.481],
  ["M9", 191.296, 110.481],
  ["M9", 191.296, 112.481],
  ["M9", 191.296, 114.481],
  ["M9", 183.296, 98.481],
  ["M9", 183.296, 100.481],
  ["M9", 183.296, 102.481],
  ["M9", 183.296, 104.481],
  ["M9", 183.296, 106.481],
  ["M9", 183.296, 108.481],
  ["M9", 183.296, 110.481],
  ["M9", 183.296, 112.481],
  ["M9", 183.296, 114.481],
  ["M9", 271.296, 98.481],
  ["M9", 271.296, 100.481],
  ["M9", 271.296, 102.481],
  ["M9", 271.296, 104.481],
  ["M9", 271.296, 106.481],
  ["M9", 271.296, 108.481],
  ["M9", 271.296, 110.481],
  ["M9", 271.296, 112.481],
  ["M9", 271.296, 114.481],
  ["M9", 263.296, 98.481],
  ["M9", 263.296, 100.481],
  ["M9", 263.296, 102.481],
  ["M9", 263.296, 104.481],
  ["M9", 263.296, 106.481],
  ["M9", 263.296, 108.481],
  ["M9", 263.296, 110.481],
  ["M9", 263.296, 112.481],
  ["M9", 263.296, 114.481],
  ["M9", 351.296, 98.481],
  ["M9", 351.296, 100.481],
  ["M9", 351.296, 102.481],
  ["M9", 351.296, 104.481],
  ["M9", 351.296, 106.481],
  ["M9", 351.296, 108.481],
  ["M9", 351.296, 110.481],
  ["M9", 351.296, 112.481],
  ["M9", 351.296, 114.481],
  ["M9", 343.296, 98.481],
  ["M9", 343.296, 100.481],
  ["M9", 343.296, 102.481],
  ["M9", 343.296, 104.481],
  ["M9", 343.296, 106.481],
  ["M9", 343.296, 108.481],
  ["M9", 343.296, 110.481],
  ["M9", 343.296, 112.481],
  ["M9", 343.296, 114.481],
  ["M9", 431.296, 98.481],
  ["M9", 431.296, 100.481],
  ["M9", 431.296, 102.481],
  ["M9", 431.296, 104.481],
  ["M9", 431.296, 106.481],
  ["M9", 431.296, 108.481],
  ["M9", 431.296, 110.481],
  ["M9", 431.296, 112.481],
  ["M9", 431.296, 114.481],
  ["M9", 423.296, 98.481],
  ["M9", 423.296, 100.481],
  ["M9", 423.296, 102.481],
  ["M9", 423.296, 104.481],
  ["M9", 423.296, 106.481],
  ["M9", 423.296, 108.481],
  ["M9", 423.296, 110.481],
  ["M9", 423.296, 112.481],
  ["M9", 423.296, 114.481],
  ["M9", 511.296, 98.481],
  ["M9", 511.296, 100.481],
  ["M9", 511.296, 102.481],
  ["M9", 511.296, 104.481],
  ["M9", 511.296, 106.481],
  ["M9", 511.296, 108.481],
  ["M9", 511.296, 110.481],
  ["M9", 511.296, 112.481],
  ["M9", 511.296, 114.481],
  ["M9", 503.296, 98.481],
  ["M9", 503.296, 100.481],
  ["M9", 503.296, 102.481],
  ["M9", 503.296, 104.481],
  ["M9", 503.296, 106.481],
  ["M9", 503.296, 108.481],
  ["M9", 503.296, 110.481],
  ["M9", 503.296, 112.481],
  ["M9", 503.296, 114.481],
  ["M9", 591.296, 98.481],
  ["M9", 591.296, 100.481],
  ["M9", 591.296, 102.481],
  ["M9", 591.296, 104.481],
  ["M9", 591.296, 106.481],
  ["M9", 591.296, 108.481],
  ["M9", 591.296, 110.481],
  ["M9", 591.296, 112.481],
  ["M9", 591.296, 114.481],
  ["M9", 583.296, 98.481],
  ["M9", 583.296, 100.481],
  ["M9", 583.296, 102.481],
  ["M9", 583.296, 104.481],
  ["M9", 583.296, 106.481],
  ["M9", 583.296, 108.481],
  ["M9", 583.296, 110.481],
  ["M9", 583.296, 112.481],
  ["M9", 583.296, 114.481],
  ["M9", 71.296, 138.481],
  ["M9", 71.296, 140.481],
  ["M9", 71.296, 142.481],
  ["M9", 71.296, 144.481],
  ["M9", 71.296, 146.481],
  ["M9", 71.296, 148.481],
  ["M9", 71.296, 150.481],
  ["M9", 71.296, 152.481],
  ["M9", 71.296, 154.481],
  ["M9", 63.296, 138.481],
  ["M9", 63.296, 140.481],
  ["M9", 63.296, 142.481],
  ["M9", 63.296, 144.481],
  ["M9", 63.296, 146.481],
  ["M9", 63.296, 148.481],
  ["M9", 63.296, 150.481],
  ["M9", 63.296, 152.481],
  ["M9", 63.296, 154.481],
  ["M9", 151.296, 138.481],
  ["M9", 151.296, 140.481],
  ["M9", 151.296, 142.481],
  ["M9", 151.296, 144.481],
  ["M9", 151.296, 146.481],
  ["M9", 151.296, 148.481],
  ["M9", 151.296, 150.481],
  ["M9", 151.296, 152.481],
  ["M9", 151.296, 154.481],
  ["M9", 143.296, 138.481],
  ["M9", 143.296, 140.481],
  ["M9", 143.296, 142.481],
  ["M9", 143.296, 144.481],
  ["M9", 143.296, 146.481],
  ["M9", 143.296, 148.481],
  ["M9", 143.296, 150.481],
  ["M9", 143.296, 152.481],
  ["M9", 143.296, 154.481],
  ["M9", 231.296, 138.481],
  ["M9", 231.296, 140.481],
  ["M9", 231.296, 142.481],
  ["M9", 231.296, 144.481],
  ["M9", 231.296, 146.481],
  ["M9", 231.296, 148.481],
  ["M9", 231.296, 150.481],
  ["M9", 231.296, 152.481],
  ["M9", 231.296, 154.481],
  ["M9", 223.296, 138.481],
  ["M9", 223.296, 140.481],
  ["M9", 223.296, 142.481],
  ["M9", 223.296, 144.481],
  ["M9", 223.296, 146.481],
  ["M9", 223.296, 148.481],
  ["M9", 223.296, 150.481],
  ["M9", 223.296, 152.481],
  ["M9", 223.296, 154.481],
  ["M9", 311.296, 138.481],
  ["M9", 311.296, 140.481],
  ["M9", 311.296, 142.481],
  ["M9", 311.296, 144.481],
  ["M9", 311.296, 146.481],
  ["M9", 311.296, 148.481],
  ["M9", 311.296, 150.481],
  ["M9", 311.296, 152.481],
  ["M9", 311.296, 154.481],
  ["M9", 303.296, 138.481],
  ["M9", 303.296, 140.481],
  ["M9", 303.296, 142.481],
  ["M9", 303.296, 144.481],
  ["M9", 303.296, 146.481],
  ["M9", 303.296, 148.481],
  ["M9", 303.296, 150.481],
  ["M9", 303.296, 152.481],
  ["M9", 303.296, 154.481],
  ["M9", 391.296, 138.481],
  ["M9", 391.296, 140.481],
  ["M9", 391.296, 142.481],
  ["M9", 391.296, 144.481],
  ["M9", 391.296, 146.481],
  ["M9", 391.296, 148.481],
  ["M9", 391.296, 150.481],
  ["M9", 391.296, 152.481],
  ["M9", 391.296, 154.481],
  ["M9", 383.296, 138.481],
  ["M9", 383.296, 140.481],
  ["M9", 383.296, 142.481],
  ["M9", 383.296, 144.481],
  ["M9", 383.296, 146.481],
  ["M9", 383.296, 148.481],
  ["M9", 383.296, 150.481],
  ["M9", 383.296, 152.481],
  ["M9", 383.296, 154.481],
  ["M9", 471.296, 138.481],
  ["M9", 471.296, 140.481],
  ["M9", 471.296, 142.481],
  ["M9", 471.296, 144.481],
  ["M9", 471.296, 146.481],
  ["M9", 471.296, 148.481],
  ["M9", 471.296, 150.481],
  ["M9", 471.296, 152.481],
  ["M9", 471.296, 154.481],
  ["M9", 463.296, 138.481],
  ["M9", 463.296, 140.481],
  ["M9", 463.296, 142.481],
  ["M9", 463.296, 144.481],
  ["M9", 463.296, 146.481],
  ["M9", 463.296, 148.481],
  ["M9", 463.296, 150.481],
  ["M9", 463.296, 152.481],
  ["M9", 463.296, 154.481],
  ["M9", 551.296, 138.481],
  ["M9", 551.296, 140.481],
  ["M9", 551.296, 142.481],
  ["M9", 551.296, 144.481],
  ["M9", 551.296, 146.481],
  ["M9", 551.296, 148.481],
  ["M9", 551.296, 150.481],
  ["M9", 551.296, 152.481],
  ["M9", 551.296, 154.481],
  ["M9", 543.296, 138.481],
  ["M9", 543.296, 140.481],
  ["M9", 543.296, 142.481],
  ["M9", 543.296, 144.481],
  ["M9", 543.296, 146.481],
  ["M9", 543.296, 148.481],
  ["M9", 543.296, 150.481],
  ["M9", 543.296, 152.481],
  ["M9", 543.296, 154.481],
  ["M9", 631.296, 138.481],
  ["M9", 631.296, 140.481],
  ["M9", 631.296, 142.481],
  ["M9", 631.296, 144.481],
  ["M9", 631.296, 146.481],
  ["M9", 631.296, 148.481],
  ["M9", 631.296, 150.481],
  ["M9", 631.296, 152.481],
  ["M9", 631.296, 154.481],
  ["M9", 623.296, 138.481],
  ["M9", 623.296, 140.481],
  ["M9", 623.296, 142.481],
  ["M9", 623.296, 144.481],
  ["M9", 623.296, 146.481],
  ["M9", 623.296, 148.481],
  ["M9", 623.296, 150.481],
  ["M9", 623.296, 152.481],
  ["M9", 623.296, 154.481]
]
sources.VSS = [
  ["M9", 67.296, 18.481],
  ["M9", 67.296, 20.481],
  ["M9", 67.296, 22.481],
  ["M9", 67.296, 24.481],
  ["M9", 67.296, 26.481],
  ["M9", 67.296, 28.481],
  ["M9", 67.296, 30.481],
  ["M9", 67.296, 32.481],
  ["M9", 67.296, 34.481],
  ["M9", 59.296, 18.481],
  ["M9", 59.296, 20.481],
  ["M9", 59.296, 22.481],
  ["M9", 59.296, 24.481],
  ["M9", 59.296, 26.481],
  ["M9", 59.296, 28.481],
  ["M9", 59.296, 30.481],
  ["M9", 59.296, 32.481],
  ["M9", 59.296, 34.481],
  ["M9", 147.296, 18.481],
  ["M9", 147.296, 20.481],
  ["M9", 147.296, 22.481],
  ["M9", 147.296, 24.481],
  ["M9", 147.296, 26.481],
  ["M9", 147.296, 28.481],
  ["M9", 147.296, 30.481],
  ["M9", 147.296, 32.481],
  ["M9", 147.296, 34.481],
  ["M9", 139.296, 18.481],
  ["M9", 139.296, 20.481],
  ["M9", 139.296, 22.481],
  ["M9", 139.296, 24.481],
  ["M9", 139.296, 26.481],
  ["M9", 139.296, 28.481],
  ["M9", 139.296, 30.481],
  ["M9", 139.296, 32.481],
  ["M9", 139.296, 34.481],
  ["M9", 227.296, 18.481],
  ["M9", 227.296, 20.481],
  ["M9", 227.296, 22.481],
  ["M9", 227.296, 24.481],
  ["M9", 227.296, 26.481],
  ["M9", 227.296, 28.481],
  ["M9", 227.296, 30.481],
  ["M9", 227.296, 32.481],
  ["M9", 227.296, 34.481],
  ["M9", 219.296, 18.481],
  ["M9", 219.296, 20.481],
  ["M9", 219.296, 22.481],
  ["M9", 219.296, 24.481],
  ["M9", 219.296, 26.481],
  ["M9", 219.296, 28.481],
  ["M9", 219.296, 30.481],
  ["M9", 219.296, 32.481],
  ["M9", 219.296, 34.481],
  ["M9", 307.296, 18.481],
  ["M9", 307.296, 20.481],
  ["M9", 307.296, 22.481],
  ["M9", 307.296, 24.481],
  ["M9", 307.296, 26.481],
  ["M9", 307.296, 28.481],
  ["M9", 307.296, 30.481],
  ["M9", 307.296, 32.481],
  ["M9", 307.296, 34.481],
  ["M9", 299.296, 18.481],
  ["M9", 299.296, 20.481],
  ["M9", 299.296, 22.481],
  ["M9", 299.296, 24.481],
  ["M9", 299.296, 26.481],
  ["M9", 299.296, 28.481],
  ["M9", 299.296, 30.481],
  ["M9", 299.296, 32.481],
  ["M9", 299.296, 34.481],
  ["M9", 387.296, 18.481],
  ["M9", 387.296, 20.481],
  ["M9", 387.296, 22.481],
  ["M9", 387.296, 24.481],
  ["M9", 387.296, 26.481],
  ["M9", 387.296, 28.481],
  ["M9", 387.296, 30.481],
  ["M9", 387.296, 32.481],
  ["M9", 387.296, 34.481],
  ["M9", 379.296, 18.481],
  ["M9", 379.296, 20.481],
  ["M9", 379.296, 22.481],
  ["M9", 379.296, 24.481],
  ["M9", 379.296, 26.481],
  ["M9", 379.296, 28.481],
  ["M9", 379.296, 30.481],
  ["M9", 379.296, 32.481],
  ["M9", 379.296, 34.481],
  ["M9", 467.296, 18.481],
  ["M9", 467.296, 20.481],
  ["M9", 467.296, 22.481],
  ["M9", 467.296, 24.481],
  ["M9", 467.296, 26.481],
  ["M9", 467.296, 28.481],
  ["M9", 467.296, 30.481],
  ["M9", 467.296, 32.481],
  ["M9", 467.296, 34.481],
  ["M9", 459.296, 18.481],
  ["M9", 459.296, 20.481],
  ["M9", 459.296, 22.481],
  ["M9", 459.296, 24.481],
  ["M9", 459.296, 26.481],
  ["M9", 459.296, 28.481],
  ["M9", 459.296, 30.481],
  ["M9", 459.296, 32.481],
  ["M9", 459.296, 34.481],
  ["M9", 547.296, 18.481],
  ["M9", 547.296, 20.481],
  ["M9", 547.296, 22.481],
  ["M9", 547.296, 24.481],
  ["M9", 547.296, 26.481],
  ["M9", 547.296, 28.481],
  ["M9", 547.296, 30.481],
  ["M9", 547.296, 32.481],
  ["M9", 547.296, 34.481],
  ["M9", 539.296, 18.481],
  ["M9", 539.296, 20.481],
  ["M9", 539.296, 22.481],
  ["M9", 539.296, 24.481],
  ["M9", 539.296, 26.481],
  ["M9", 539.296, 28.481],
  ["M9", 539.296, 30.481],
  ["M9", 539.296, 32.481],
  ["M9", 539.296, 34.481],
  ["M9", 627.296, 18.481],
  ["M9", 627.296, 20.481],
  ["M9", 627.296, 22.481],
  ["M9", 627.296, 24.481],
  ["M9", 627.296, 26.481],
  ["M9", 627.296, 28.481],
  ["M9", 627.296, 30.481],
  ["M9", 627.296, 32.481],
  ["M9", 627.296, 34.481],
  ["M9", 619.296, 18.481],
  ["M9", 619.296, 20.481],
  ["M9", 619.296, 22.481],
  ["M9", 619.296, 24.481],
  ["M9", 619.296, 26.481],
  ["M9", 619.296, 28.481],
  ["M9", 619.296, 30.481],
  ["M9", 619.296, 32.481],
  ["M9", 619.296, 34.481],
  ["M9", 27.296, 58.481],
  ["M9", 27.296, 60.481],
  ["M9", 27.296, 62.481],
  ["M9", 27.296, 64.481],
  ["M9", 27.296, 66.481],
  ["M9", 27.296, 68.481],
  ["M9", 27.296, 70.481],
  ["M9", 27.296, 72.481],
  ["M9", 27.296, 74.481],
  ["M9", 19.296, 58.481],
  ["M9", 19.296, 60.481],
  ["M9", 19.296, 62.481],
  ["M9", 19.296, 64.481],
  ["M9", 19.296, 66.481],
  ["M9", 19.296, 68.481],
  ["M9", 19.296, 70.481],
  ["M9", 19.296, 72.481],
  ["M9", 19.296, 74.481],
  ["M9", 107.296, 58.481],
  ["M9", 107.296, 60.481],
  ["M9", 107.296, 62.481],
  ["M9", 107.296, 64.481],
  ["M9", 107.296, 66.481],
  ["M9", 107.296, 68.481],
  ["M9", 107.296, 70.481],
  ["M9", 107.296, 72.481],
  ["M9", 107.296, 74.481],
  ["M9", 99.296, 58.481],
  ["M9", 99.296, 60.481],
  ["M9", 99.296, 62.481],
  ["M9", 99.296, 64.481],
  ["M9", 99.296, 66.481],
  ["M9", 99.296, 68.481],
  ["M9", 99.296, 70.481],
  ["M9", 99.296, 72.481],
  ["M9", 99.296, 74.481],
  ["M9", 187.296, 58.481],
  ["M9", 187.296, 60.481],
  ["M9", 187.296, 62.481],
  ["M9", 187.296, 64.481],
  ["M9", 187.296, 66.481],
  ["M9", 187.296, 68.481],
  ["M9", 187.296, 70.481],
  ["M9", 187.296, 72.481],
  ["M9", 187.296, 74.481],
  ["M9", 179.296, 58.481],
  ["M9", 179.296, 60.481],
  ["M9", 179.296, 62.481],
  ["M9", 179.296, 64.481],
  ["M9", 179.296, 66.481],
  ["M9", 179.296, 68.481],
  ["M9", 179.296, 70.481],
  ["M9", 179.296, 72.481],
  ["M9", 179.296, 74.481],
  ["M9", 267.296, 58.481],
  ["M9", 267.296, 60.481],
  ["M9", 267.296, 62.481],
  ["M9", 267.296, 64.481],
  ["M9", 267.296, 66.481],
  ["M9", 267.296, 68.481],
  ["M9", 267.296, 70.481],
  ["M9", 267.296, 72.481],
  ["M9", 267.296, 74.481],
  ["M9", 259.296, 58.481],
  ["M9", 259.296, 60.481],
  ["M9", 259.296, 62.481],
  ["M9", 259.296, 64.481],
  ["M9", 259.296, 66.481],
  ["M9", 259.296, 68.481],
  ["M9", 259.296, 70.481],
  ["M9", 259.296, 72.481],
  ["M9", 259.296, 74.481],
  ["M9", 347.296, 58.481],
  ["M9", 347.296, 60.481],
  ["M9", 347.296, 62.481],
  ["M9", 347.296, 64.481],
  ["M9", 347.296, 66.481],
  ["M9", 347.296, 68.481],
  ["M9", 347.296, 70.481],
  ["M9", 347.296, 72.481],
  ["M9", 347.296, 74.481],
  ["M9", 339.296, 58.481],
  ["M9", 339.296, 60.481],
  ["M9", 339.296, 62.481],
  ["M9", 339.296, 64.481],
  ["M9", 339.296, 66.481],
  ["M9", 339.296, 68.481],
  ["M9", 339.296, 70.481],
  ["M9", 339.296, 72.481],
  ["M9", 339.296, 74.481],
  ["M9", 427.296, 58.481],
  ["M9", 427.296, 60.481],
  ["M9", 427.296, 62.481],
  ["M9", 427.296, 64.481],
  ["M9", 427.296, 66.481],
  ["M9", 427.296, 68.481],
  ["M9", 427.296, 70.481],
  ["M9", 427.296, 72.481],
  ["M9", 427.296, 74.481],
  ["M9", 419.296, 58.481],
  ["M9", 419.296, 60.481],
  ["M9", 419.296, 62.481],
  ["M9", 419.296, 64.481],
  ["M9", 419.296, 66.481],
  ["M9", 419.296, 68.481],
  ["M9", 419.296, 70.481],
  ["M9", 419.296, 72.481],
  ["M9", 419.296, 74.481],
  ["M9", 507.296, 58.481],
  ["M9", 507.296, 60.481],
  ["M9", 507.296, 62.481],
  ["M9", 507.296, 64.481],
  ["M9", 507.296, 66.481],
  ["M9", 507.296, 68.481],
  ["M9", 507.296, 70.481],
  ["M9", 507.296, 72.481],
  ["M9", 507.296, 74.481],
  ["M9", 499.296, 58.481],
  ["M9", 499.296, 60.481],
  ["M9", 499.296, 62.481],
  ["M9", 499.296, 64.481],
  ["M9", 499.296, 66.481],
  ["M9", 499.296, 68.481],
  ["M9", 499.296, 70.481],
  ["M9", 499.296, 72.481],
  ["M9", 499.296, 74.481],
  ["M9", 587.296, 58.481],
  ["M9", 587.296, 60.481],
  ["M9", 587.296, 62.481],
  ["M9", 587.296, 64.481],
  ["M9", 587.296, 66.481],
  ["M9", 587.296, 68.481],
  ["M9", 587.296, 70.481],
  ["M9", 587.296, 72.481],
  ["M9", 587.296, 74.481],
  ["M9", 579.296, 58.481],
  ["M9", 579.296, 60.481],
  ["M9", 579.296, 62.481],
  ["M9", 579.296, 64.481],
  ["M9", 579.296, 66.481],
  ["M9", 579.296, 68.481],
  ["M9", 579.296, 70.481],
  ["M9", 579.296, 72.481],
  ["M9", 579.296, 74.481],
  ["M9", 67.296, 98.481],
  ["M9", 67.296, 100.481],
  ["M9", 67.296, 102.481],
  ["M9", 67.296, 104.481],
  ["M9", 67.296, 106.481],
  ["M9", 67.296, 108.481],
  ["M9", 67.296, 110.481],
  ["M9", 67.296, 112.481],
  ["M9", 67.296, 114.481],
  ["M9", 59.296, 98.481],
  ["M9", 59.296, 100.481],
  ["M9", 59.296, 102.481],
  ["M9", 59.296, 104.481],
  ["M9", 59.296, 106.481],
  ["M9", 59.296, 108.481],
  ["M9", 59.296, 110.481],
  ["M9", 59.296, 112.481],
  ["M9", 59.296, 114.481],
  ["M9", 147.296, 98.481],
  ["M9", 147.296, 100.481],
  ["M9", 147.296, 102.481],
  ["M9", 147.296, 104.481],
  ["M9", 147.296, 106.481],
  ["M9", 147.296, 108.481],
  ["M9", 147.296, 110.481],
  ["M9", 147.296, 112.481],
  ["M9", 147.296, 114.481],
  ["M9", 139.296, 98.481],
  ["M9", 139.296, 100.481],
  ["M9", 139.296, 102.481],
  ["M9", 139.296, 104.481],
  ["M9", 139.296, 106.481],
  ["M9", 139.296, 108.481],
  ["M9", 139.296, 110.481],
  ["M9", 139.296, 112.481],
  ["M9", 139.296, 114.481],
  ["M9", 227.296, 98.481],
  ["M9", 227.296, 100.481],
  ["M9", 227.296, 102.481],
  ["M9", 227.296, 104.481],
  ["M9", 227.296, 106.481],
  ["M9", 227.296, 108.481],
  ["M9", 227.296, 110.481],
  ["M9", 227.296, 112.481],
  ["M9", 227.296, 114.481],
  ["M9", 219.296, 98.481],
  ["M9", 219.296, 100.481],
  ["M9", 219.296, 102.481],
  ["M9", 219.296, 104.481],
  ["M9", 219.296, 106.481],
  ["M9", 219.296, 108.481],
  ["M9", 219.296, 110.481],
  ["M9", 219.296, 112.481],
  ["M9", 219.296, 114.481],
  ["M9", 307.296, 98.481],
  ["M9", 307.296, 100.481],
  ["M9", 307.296, 102.481],
  ["M9", 307.296, 104.481],
  ["M9", 307.296, 106.481],
  ["M9", 307.296, 108.481],
  ["M9", 307.296, 110.481],
  ["M9", 307.296, 112.481],
  ["M9", 307.296, 114.481],
  ["M9", 299.296, 98.481],
  ["M9", 299.296, 100.481],
  ["M9", 299.296, 102.481],
  ["M9", 299.296, 104.481],
  ["M9", 299.296, 106.481],
  ["M9", 299.296, 108.481],
  ["M9", 299.296, 110.481],
  ["M9", 299.296, 112.481],
  ["M9", 299.296, 114.481],
  ["M9", 387.296, 98.481],
  ["M9", 387.296, 100.481],
  ["M9", 387.296, 102.481],
  ["M9", 387.296, 104.481],
  ["M9", 387.296, 106.481],
  ["M9", 387.296, 108.481],
  ["M9", 387.296, 110.481],
  ["M9", 387.296, 112.481],
  ["M9", 387.296, 114.481],
  ["M9", 379.296, 98.481],
  ["M9", 379.296, 100.481],
  ["M9", 379.296, 102.481],
  ["M9", 379.296, 104.481],
  ["M9", 379.296, 106.481],
  ["M9", 379.296, 108.481],
  ["M9", 379.296, 110.481],
  ["M9", 379.296, 112.481],
  ["M9", 379.296, 114.481],
  ["M9", 467.296, 98.481],
  ["M9", 467.296, 100.481],
  ["M9", 467.296, 102.481],
  ["M9", 467.296, 104.481],
  ["M9", 467.296, 106.481],
  ["M9", 467.296, 108.481],
  ["M9", 467.296, 110.481],
  ["M9", 467.296, 112.481],
  ["M9", 467.296, 114.481],
  ["M9", 459.296, 98.481],
  ["M9", 459.296, 100.481],
  ["M9", 459.296, 102.481],
  ["M9", 459.296, 104.481],
  ["M9", 459.296, 106.481],
  ["M9", 459.296, 108.481],
  ["M9", 459.296, 110.481],
  ["M9", 459.296, 112.481],
  ["M9", 459.296, 114.481],
  ["M9", 547.296, 98.481],
  ["M9", 547.296, 100.481],
  ["M9", 547.296, 102.481],
  ["M9", 547.296, 104.481],
  ["M9", 547.296, 106.481],
  ["M9", 547.296, 108.481],
  ["M9", 547.296, 110.481],
  ["M9", 547.296, 112.481],
  ["M9", 547.296, 114.481],
  ["M9", 539.296, 98.481],
  ["M9", 539.296, 100.481],
  ["M9", 539.296, 102.481],
  ["M9", 539.296, 104.481],
  ["M9", 539.296, 106.481],
  ["M9", 539.296, 108.481],
  ["M9", 539.296, 110.481],
  ["M9", 539.296, 112.481],
  ["M9", 539.296, 114.481],
  ["M9", 627.296, 98.481],
  ["M9", 627.296, 100.481],
  ["M9", 627.296, 102.481],
  ["M9", 627.296, 104.481],
  ["M9", 627.296, 106.481],
  ["M9", 627.296, 108.481],
  ["M9", 627.296, 110.481],
  ["M9", 627.296, 112.481],
  ["M9", 627.296, 114.481],
  ["M9", 619.296, 98.481],
  ["M9", 619.296, 100.481],
  ["M9", 619.296, 102.481],
  ["M9", 619.296, 104.481],
  ["M9", 619.296, 106.481],
  ["M9", 619.296, 108.481],
  ["M9", 619.296, 110.481],
  ["M9", 619.296, 112.481],
  ["M9", 619.296, 114.481],
  ["M9", 27.296, 138.481],
  ["M9", 27.296, 140.481],
  ["M9", 27.296, 142.481],
  ["M9", 27.296, 144.481],
  ["M9", 27.296, 146.481],
  ["M9", 27.296, 148.481],
  ["M9", 27.296, 150.481],
  ["M9", 27.296, 152.481],
  ["M9", 27.296, 154.481],
  ["M9", 19.296, 138.481],
  ["M9", 19.296, 140.481],
  ["M9", 19.296, 142.481],
  ["M9", 19.296, 144.481],
  ["M9", 19.296, 146.481],
  ["M9", 19.296, 148.481],
  ["M9", 19.296, 150.481],
  ["M9", 19.296, 152.481],
  ["M9", 19.296, 154.481],
  ["M9", 107.296, 138.481],
  ["M9", 107.296, 140.481],
  ["M9", 107.296, 142.481],
  ["M9", 107.296, 144.481],
  ["M9", 107.296, 146.481],
  ["M9", 107.296, 148.481],
  ["M9", 107.296, 150.481],
  ["M9", 107.296, 152.481],
  ["M9", 107.296, 154.481],
  ["M9", 99.296, 138.481],
  ["M9", 99.296, 140.481],
  ["M9", 99.296, 142.481],
  ["M9", 99.296, 144.481],
  ["M9", 99.296, 146.481],
  ["M9", 99.296, 148.481],
  ["M9", 99.296, 150.481],
  ["M9", 99.296, 152.481],
  ["M9", 99.296, 154.481],
  ["M9", 187.296, 138.481],
  ["M9", 187.296, 140.481],
  ["M9", 187.296, 142.481],
  ["M9", 187.296, 144.481],
  ["M9", 187.296, 146.481],
  ["M9", 187.296, 148.481],
  ["M9", 187.296, 150.481],
  ["M9", 187.296, 152.481],
  ["M9", 187.296, 154.481],
  ["M9", 179.296, 138.481],
  ["M9", 179.296, 140.481],
  ["M9", 179.296, 142.481],
  ["M9", 179.296, 144.481],
  ["M9", 179.296, 146.481],
  ["M9", 179.296, 148.481],
  ["M9", 179.296, 150.481],
  ["M9", 179.296, 152.481],
  ["M9", 179.296, 154.481],
  ["M9", 267.296, 138.481],
  ["M9", 267.296, 140.481],
  ["M9", 267.296, 142.481],
  ["M9", 267.296, 144.481],
  ["M9", 267.296, 146.481],
  ["M9", 267.296, 148.481],
  ["M9", 267.296, 150.481],
  ["M9", 267.296, 152.481],
  ["M9", 267.296, 154.481],
  ["M9", 259.296, 138.481],
  ["M9", 259.296, 140.481],
  ["M9", 259.296, 142.481],
  ["M9", 259.296, 144.481],
  ["M9", 259.296, 146.481],
  ["M9", 259.296, 148.481],
  ["M9", 259.296, 150.481],
  ["M9", 259.296, 152.481],
  ["M9", 259.296, 154.481],
  ["M9", 347.296, 138.481],
  ["M9", 347.296, 140.481],
  ["M9", 347.296, 142.481],
  ["M9", 347.296, 144.481],
  ["M9", 347.296, 146.481],
  ["M9", 347.296, 148.481],
  ["M9", 347.296, 150.481],
  ["M9", 347.296, 152.481],
  ["M9", 347.296, 154.481],
  ["M9", 339.296, 138.481],
  ["M9", 339.296, 140.481],
  ["M9", 339.296, 142.481],
  ["M9", 339.296, 144.481],
  ["M9", 339.296, 146.481],
  ["M9", 339.296, 148.481],
  ["M9", 339.296, 150.481],
  ["M9", 339.296, 152.481],
  ["M9", 339.296, 154.481],
  ["M9", 427.296, 138.481],
  ["M9", 427.296, 140.481],
  ["M9", 427.296, 142.481],
  ["M9", 427.296, 144.481],
  ["M9", 427.296, 146.481],
  ["M9", 427.296, 148.481],
  ["M9", 427.296, 150.481],
  ["M9", 427.296, 152.481],
  ["M9", 427.296, 154.481],
  ["M9", 419.296, 138.481],
  ["M9", 419.296, 140.481],
  ["M9", 419.296, 142.481],
  ["M9", 419.296, 144.481],
  ["M9", 419.296, 146.481],
  ["M9", 419.296, 148.481],
  ["M9", 419.296, 150.481],
  ["M9", 419.296, 152.481],
  ["M9", 419.296, 154.481],
  ["M9", 507.296, 138.481],
  ["M9", 507.296, 140.481],
  ["M9", 507.296, 142.481],
  ["M9", 507.296, 144.481],
  ["M9", 507.296, 146.481],
  ["M9", 507.296, 148.481],
  ["M9", 507.296, 150.481],
  ["M9", 507.296, 152.481],
  ["M9", 507.296, 154.481],
  ["M9", 499.296, 138.481],
  ["M9", 499.296, 140.481],
  ["M9", 499.296, 142.481],
  ["M9", 499.296, 144.481],
  ["M9", 499.296, 146.481],
  ["M9", 499.296, 148.481],
  ["M9", 499.296, 150.481],
  ["M9", 499.296, 152.481],
  ["M9", 499.296, 154.481],
  ["M9", 587.296, 138.481],
  ["M9", 587.296, 140.481],
  ["M9", 587.296, 142.481],
  ["M9", 587.296, 144.481],
  ["M9", 587.296, 146.481],
  ["M9", 587.296, 148.481],
  ["M9", 587.296, 150.481],
  ["M9", 587.296, 152.481],
  ["M9", 587.296, 154.481],
  ["M9", 579.296, 138.481],
  ["M9", 579.296, 140.481],
  ["M9", 579.296, 142.481],
  ["M9", 579.296, 144.481],
  ["M9", 579.296, 146.481],
  ["M9", 579.296, 148.481],
  ["M9", 579.296, 150.481],
  ["M9", 579.296, 152.481],
  ["M9", 579.296, 154.481]
]
