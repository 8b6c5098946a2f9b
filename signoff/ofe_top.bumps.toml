# Supply feed points under the bumps' pads, written by flow/scripts/bump_sources.tcl
# from the top's grid (build/ofe_top/pdn.odb). Do not edit; run 'make bumps'.
[power]
sources.VDD = [
  ["M9", 55.740, 19.000],
  ["M9", 55.740, 25.000],
  ["M9", 55.740, 31.000],
  ["M9", 55.740, 69.000],
  ["M9", 55.740, 75.000],
  ["M9", 55.740, 81.000],
  ["M9", 55.740, 119.000],
  ["M9", 55.740, 125.000],
  ["M9", 55.740, 131.000],
  ["M9", 55.740, 169.000],
  ["M9", 55.740, 175.000],
  ["M9", 55.740, 181.000],
  ["M9", 55.740, 219.000],
  ["M9", 55.740, 225.000],
  ["M9", 55.740, 231.000],
  ["M9", 55.740, 269.000],
  ["M9", 55.740, 275.000],
  ["M9", 55.740, 281.000],
  ["M9", 105.740, 19.000],
  ["M9", 105.740, 25.000],
  ["M9", 105.740, 31.000],
  ["M9", 105.740, 69.000],
  ["M9", 105.740, 75.000],
  ["M9", 105.740, 81.000],
  ["M9", 105.740, 119.000],
  ["M9", 105.740, 125.000],
  ["M9", 105.740, 131.000],
  ["M9", 105.740, 169.000],
  ["M9", 105.740, 175.000],
  ["M9", 105.740, 181.000],
  ["M9", 105.740, 219.000],
  ["M9", 105.740, 225.000],
  ["M9", 105.740, 231.000],
  ["M9", 105.740, 269.000],
  ["M9", 105.740, 275.000],
  ["M9", 105.740, 281.000],
  ["M9", 155.740, 19.000],
  ["M9", 155.740, 25.000],
  ["M9", 155.740, 31.000],
  ["M9", 155.740, 69.000],
  ["M9", 155.740, 75.000],
  ["M9", 155.740, 81.000],
  ["M9", 155.740, 119.000],
  ["M9", 155.740, 125.000],
  ["M9", 155.740, 131.000],
  ["M9", 155.740, 169.000],
  ["M9", 155.740, 175.000],
  ["M9", 155.740, 181.000],
  ["M9", 155.740, 219.000],
  ["M9", 155.740, 225.000],
  ["M9", 155.740, 231.000],
  ["M9", 155.740, 269.000],
  ["M9", 155.740, 275.000],
  ["M9", 155.740, 281.000],
  ["M9", 205.740, 19.000],
  ["M9", 205.740, 25.000],
  ["M9", 205.740, 31.000],
  ["M9", 205.740, 69.000],
  ["M9", 205.740, 75.000],
  ["M9", 205.740, 81.000],
  ["M9", 205.740, 119.000],
  ["M9", 205.740, 125.000],
  ["M9", 205.740, 131.000],
  ["M9", 205.740, 169.000],
  ["M9", 205.740, 175.000],
  ["M9", 205.740, 181.000],
  ["M9", 205.740, 219.000],
  ["M9", 205.740, 225.000],
  ["M9", 205.740, 231.000],
  ["M9", 205.740, 269.000],
  ["M9", 205.740, 275.000],
  ["M9", 205.740, 281.000],
  ["M9", 255.740, 19.000],
  ["M9", 255.740, 25.000],
  ["M9", 255.740, 31.000],
  ["M9", 255.740, 69.000],
  ["M9", 255.740, 75.000],
  ["M9", 255.740, 81.000],
  ["M9", 255.740, 119.000],
  ["M9", 255.740, 125.000],
  ["M9", 255.740, 131.000],
  ["M9", 255.740, 169.000],
  ["M9", 255.740, 175.000],
  ["M9", 255.740, 181.000],
  ["M9", 255.740, 219.000],
  ["M9", 255.740, 225.000],
  ["M9", 255.740, 231.000],
  ["M9", 255.740, 269.000],
  ["M9", 255.740, 275.000],
  ["M9", 255.740, 281.000],
  ["M9", 305.740, 19.000],
  ["M9", 305.740, 25.000],
  ["M9", 305.740, 31.000],
  ["M9", 305.740, 69.000],
  ["M9", 305.740, 75.000],
  ["M9", 305.740, 81.000],
  ["M9", 305.740, 119.000],
  ["M9", 305.740, 125.000],
  ["M9", 305.740, 131.000],
  ["M9", 305.740, 169.000],
  ["M9", 305.740, 175.000],
  ["M9", 305.740, 181.000],
  ["M9", 305.740, 219.000],
  ["M9", 305.740, 225.000],
  ["M9", 305.740, 231.000],
  ["M9", 305.740, 269.000],
  ["M9", 305.740, 275.000],
  ["M9", 305.740, 281.000],
  ["M9", 355.740, 19.000],
  ["M9", 355.740, 25.000],
  ["M9", 355.740, 31.000],
  ["M9", 355.740, 69.000],
  ["M9", 355.740, 75.000],
  ["M9", 355.740, 81.000],
  ["M9", 355.740, 119.000],
  ["M9", 355.740, 125.000],
  ["M9", 355.740, 131.000],
  ["M9", 355.740, 169.000],
  ["M9", 355.740, 175.000],
  ["M9", 355.740, 181.000],
  ["M9", 355.740, 219.000],
  ["M9", 355.740, 225.000],
  ["M9", 355.740, 231.000],
  ["M9", 355.740, 269.000],
  ["M9", 355.740, 275.000],
  ["M9", 355.740, 281.000],
  ["M9", 405.740, 19.000],
  ["M9", 405.740, 25.000],
  ["M9", 405.740, 31.000],
  ["M9", 405.740, 69.000],
  ["M9", 405.740, 75.000],
  ["M9", 405.740, 81.000],
  ["M9", 405.740, 119.000],
  ["M9", 405.740, 125.000],
  ["M9", 405.740, 131.000],
  ["M9", 405.740, 169.000],
  ["M9", 405.740, 175.000],
  ["M9", 405.740, 181.000],
  ["M9", 405.740, 219.000],
  ["M9", 405.740, 225.000],
  ["M9", 405.740, 231.000],
  ["M9", 405.740, 269.000],
  ["M9", 405.740, 275.000],
  ["M9", 405.740, 281.000],
  ["M9", 455.740, 19.000],
  ["M9", 455.740, 25.000],
  ["M9", 455.740, 31.000],
  ["M9", 455.740, 69.000],
  ["M9", 455.740, 75.000],
  ["M9", 455.740, 81.000],
  ["M9", 455.740, 119.000],
  ["M9", 455.740, 125.000],
  ["M9", 455.740, 131.000],
  ["M9", 455.740, 169.000],
  ["M9", 455.740, 175.000],
  ["M9", 455.740, 181.000],
  ["M9", 455.740, 219.000],
  ["M9", 455.740, 225.000],
  ["M9", 455.740, 231.000],
  ["M9", 455.740, 269.000],
  ["M9", 455.740, 275.000],
  ["M9", 455.740, 281.000],
  ["M9", 505.740, 19.000],
  ["M9", 505.740, 25.000],
  ["M9", 505.740, 31.000],
  ["M9", 505.740, 69.000],
  ["M9", 505.740, 75.000],
  ["M9", 505.740, 81.000],
  ["M9", 505.740, 119.000],
  ["M9", 505.740, 125.000],
  ["M9", 505.740, 131.000],
  ["M9", 505.740, 169.000],
  ["M9", 505.740, 175.000],
  ["M9", 505.740, 181.000],
  ["M9", 505.740, 219.000],
  ["M9", 505.740, 225.000],
  ["M9", 505.740, 231.000],
  ["M9", 505.740, 269.000],
  ["M9", 505.740, 275.000],
  ["M9", 505.740, 281.000],
]
sources.VSS = [
  ["M9", 52.540, 44.000],
  ["M9", 52.540, 50.000],
  ["M9", 52.540, 56.000],
  ["M9", 52.540, 94.000],
  ["M9", 52.540, 100.000],
  ["M9", 52.540, 106.000],
  ["M9", 52.540, 144.000],
  ["M9", 52.540, 150.000],
  ["M9", 52.540, 156.000],
  ["M9", 52.540, 194.000],
  ["M9", 52.540, 200.000],
  ["M9", 52.540, 206.000],
  ["M9", 52.540, 244.000],
  ["M9", 52.540, 250.000],
  ["M9", 52.540, 256.000],
  ["M9", 52.540, 294.000],
  ["M9", 52.540, 300.000],
  ["M9", 52.540, 306.000],
  ["M9", 102.540, 44.000],
  ["M9", 102.540, 50.000],
  ["M9", 102.540, 56.000],
  ["M9", 102.540, 94.000],
  ["M9", 102.540, 100.000],
  ["M9", 102.540, 106.000],
  ["M9", 102.540, 144.000],
  ["M9", 102.540, 150.000],
  ["M9", 102.540, 156.000],
  ["M9", 102.540, 194.000],
  ["M9", 102.540, 200.000],
  ["M9", 102.540, 206.000],
  ["M9", 102.540, 244.000],
  ["M9", 102.540, 250.000],
  ["M9", 102.540, 256.000],
  ["M9", 102.540, 294.000],
  ["M9", 102.540, 300.000],
  ["M9", 102.540, 306.000],
  ["M9", 152.540, 44.000],
  ["M9", 152.540, 50.000],
  ["M9", 152.540, 56.000],
  ["M9", 152.540, 94.000],
  ["M9", 152.540, 100.000],
  ["M9", 152.540, 106.000],
  ["M9", 152.540, 144.000],
  ["M9", 152.540, 150.000],
  ["M9", 152.540, 156.000],
  ["M9", 152.540, 194.000],
  ["M9", 152.540, 200.000],
  ["M9", 152.540, 206.000],
  ["M9", 152.540, 244.000],
  ["M9", 152.540, 250.000],
  ["M9", 152.540, 256.000],
  ["M9", 152.540, 294.000],
  ["M9", 152.540, 300.000],
  ["M9", 152.540, 306.000],
  ["M9", 202.540, 44.000],
  ["M9", 202.540, 50.000],
  ["M9", 202.540, 56.000],
  ["M9", 202.540, 94.000],
  ["M9", 202.540, 100.000],
  ["M9", 202.540, 106.000],
  ["M9", 202.540, 144.000],
  ["M9", 202.540, 150.000],
  ["M9", 202.540, 156.000],
  ["M9", 202.540, 194.000],
  ["M9", 202.540, 200.000],
  ["M9", 202.540, 206.000],
  ["M9", 202.540, 244.000],
  ["M9", 202.540, 250.000],
  ["M9", 202.540, 256.000],
  ["M9", 202.540, 294.000],
  ["M9", 202.540, 300.000],
  ["M9", 202.540, 306.000],
  ["M9", 252.540, 44.000],
  ["M9", 252.540, 50.000],
  ["M9", 252.540, 56.000],
  ["M9", 252.540, 94.000],
  ["M9", 252.540, 100.000],
  ["M9", 252.540, 106.000],
  ["M9", 252.540, 144.000],
  ["M9", 252.540, 150.000],
  ["M9", 252.540, 156.000],
  ["M9", 252.540, 194.000],
  ["M9", 252.540, 200.000],
  ["M9", 252.540, 206.000],
  ["M9", 252.540, 244.000],
  ["M9", 252.540, 250.000],
  ["M9", 252.540, 256.000],
  ["M9", 252.540, 294.000],
  ["M9", 252.540, 300.000],
  ["M9", 252.540, 306.000],
  ["M9", 302.540, 44.000],
  ["M9", 302.540, 50.000],
  ["M9", 302.540, 56.000],
  ["M9", 302.540, 94.000],
  ["M9", 302.540, 100.000],
  ["M9", 302.540, 106.000],
  ["M9", 302.540, 144.000],
  ["M9", 302.540, 150.000],
  ["M9", 302.540, 156.000],
  ["M9", 302.540, 194.000],
  ["M9", 302.540, 200.000],
  ["M9", 302.540, 206.000],
  ["M9", 302.540, 244.000],
  ["M9", 302.540, 250.000],
  ["M9", 302.540, 256.000],
  ["M9", 302.540, 294.000],
  ["M9", 302.540, 300.000],
  ["M9", 302.540, 306.000],
  ["M9", 352.540, 44.000],
  ["M9", 352.540, 50.000],
  ["M9", 352.540, 56.000],
  ["M9", 352.540, 94.000],
  ["M9", 352.540, 100.000],
  ["M9", 352.540, 106.000],
  ["M9", 352.540, 144.000],
  ["M9", 352.540, 150.000],
  ["M9", 352.540, 156.000],
  ["M9", 352.540, 194.000],
  ["M9", 352.540, 200.000],
  ["M9", 352.540, 206.000],
  ["M9", 352.540, 244.000],
  ["M9", 352.540, 250.000],
  ["M9", 352.540, 256.000],
  ["M9", 352.540, 294.000],
  ["M9", 352.540, 300.000],
  ["M9", 352.540, 306.000],
  ["M9", 402.540, 44.000],
  ["M9", 402.540, 50.000],
  ["M9", 402.540, 56.000],
  ["M9", 402.540, 94.000],
  ["M9", 402.540, 100.000],
  ["M9", 402.540, 106.000],
  ["M9", 402.540, 144.000],
  ["M9", 402.540, 150.000],
  ["M9", 402.540, 156.000],
  ["M9", 402.540, 194.000],
  ["M9", 402.540, 200.000],
  ["M9", 402.540, 206.000],
  ["M9", 402.540, 244.000],
  ["M9", 402.540, 250.000],
  ["M9", 402.540, 256.000],
  ["M9", 402.540, 294.000],
  ["M9", 402.540, 300.000],
  ["M9", 402.540, 306.000],
  ["M9", 452.540, 44.000],
  ["M9", 452.540, 50.000],
  ["M9", 452.540, 56.000],
  ["M9", 452.540, 94.000],
  ["M9", 452.540, 100.000],
  ["M9", 452.540, 106.000],
  ["M9", 452.540, 144.000],
  ["M9", 452.540, 150.000],
  ["M9", 452.540, 156.000],
  ["M9", 452.540, 194.000],
  ["M9", 452.540, 200.000],
  ["M9", 452.540, 206.000],
  ["M9", 452.540, 244.000],
  ["M9", 452.540, 250.000],
  ["M9", 452.540, 256.000],
  ["M9", 452.540, 294.000],
  ["M9", 452.540, 300.000],
  ["M9", 452.540, 306.000],
  ["M9", 502.540, 44.000],
  ["M9", 502.540, 50.000],
  ["M9", 502.540, 56.000],
  ["M9", 502.540, 94.000],
  ["M9", 502.540, 100.000],
  ["M9", 502.540, 106.000],
  ["M9", 502.540, 144.000],
  ["M9", 502.540, 150.000],
  ["M9", 502.540, 156.000],
  ["M9", 502.540, 194.000],
  ["M9", 502.540, 200.000],
  ["M9", 502.540, 206.000],
  ["M9", 502.540, 244.000],
  ["M9", 502.540, 250.000],
  ["M9", 502.540, 256.000],
  ["M9", 502.540, 294.000],
  ["M9", 502.540, 300.000],
  ["M9", 502.540, 306.000],
]
