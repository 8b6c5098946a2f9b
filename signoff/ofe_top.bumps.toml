# Supply feed points under the bumps' pads, written by flow/scripts/bump_sources.tcl
# from the top's grid (build/ofe_top/pdn.odb). Do not edit; run 'make bumps'.
[power]
sources.VDD = [
  ["M9", 56.140, 19.000],
  ["M9", 56.140, 25.000],
  ["M9", 56.140, 31.000],
  ["M9", 56.140, 69.000],
  ["M9", 56.140, 75.000],
  ["M9", 56.140, 81.000],
  ["M9", 56.140, 119.000],
  ["M9", 56.140, 125.000],
  ["M9", 56.140, 131.000],
  ["M9", 56.140, 169.000],
  ["M9", 56.140, 175.000],
  ["M9", 56.140, 181.000],
  ["M9", 56.140, 219.000],
  ["M9", 56.140, 225.000],
  ["M9", 56.140, 231.000],
  ["M9", 56.140, 269.000],
  ["M9", 56.140, 275.000],
  ["M9", 56.140, 281.000],
  ["M9", 106.140, 19.000],
  ["M9", 106.140, 25.000],
  ["M9", 106.140, 31.000],
  ["M9", 106.140, 69.000],
  ["M9", 106.140, 75.000],
  ["M9", 106.140, 81.000],
  ["M9", 106.140, 119.000],
  ["M9", 106.140, 125.000],
  ["M9", 106.140, 131.000],
  ["M9", 106.140, 169.000],
  ["M9", 106.140, 175.000],
  ["M9", 106.140, 181.000],
  ["M9", 106.140, 219.000],
  ["M9", 106.140, 225.000],
  ["M9", 106.140, 231.000],
  ["M9", 106.140, 269.000],
  ["M9", 106.140, 275.000],
  ["M9", 106.140, 281.000],
  ["M9", 156.140, 19.000],
  ["M9", 156.140, 25.000],
  ["M9", 156.140, 31.000],
  ["M9", 156.140, 69.000],
  ["M9", 156.140, 75.000],
  ["M9", 156.140, 81.000],
  ["M9", 156.140, 119.000],
  ["M9", 156.140, 125.000],
  ["M9", 156.140, 131.000],
  ["M9", 156.140, 169.000],
  ["M9", 156.140, 175.000],
  ["M9", 156.140, 181.000],
  ["M9", 156.140, 219.000],
  ["M9", 156.140, 225.000],
  ["M9", 156.140, 231.000],
  ["M9", 156.140, 269.000],
  ["M9", 156.140, 275.000],
  ["M9", 156.140, 281.000],
  ["M9", 206.140, 19.000],
  ["M9", 206.140, 25.000],
  ["M9", 206.140, 31.000],
  ["M9", 206.140, 69.000],
  ["M9", 206.140, 75.000],
  ["M9", 206.140, 81.000],
  ["M9", 206.140, 119.000],
  ["M9", 206.140, 125.000],
  ["M9", 206.140, 131.000],
  ["M9", 206.140, 169.000],
  ["M9", 206.140, 175.000],
  ["M9", 206.140, 181.000],
  ["M9", 206.140, 219.000],
  ["M9", 206.140, 225.000],
  ["M9", 206.140, 231.000],
  ["M9", 206.140, 269.000],
  ["M9", 206.140, 275.000],
  ["M9", 206.140, 281.000],
  ["M9", 256.140, 19.000],
  ["M9", 256.140, 25.000],
  ["M9", 256.140, 31.000],
  ["M9", 256.140, 69.000],
  ["M9", 256.140, 75.000],
  ["M9", 256.140, 81.000],
  ["M9", 256.140, 119.000],
  ["M9", 256.140, 125.000],
  ["M9", 256.140, 131.000],
  ["M9", 256.140, 169.000],
  ["M9", 256.140, 175.000],
  ["M9", 256.140, 181.000],
  ["M9", 256.140, 219.000],
  ["M9", 256.140, 225.000],
  ["M9", 256.140, 231.000],
  ["M9", 256.140, 269.000],
  ["M9", 256.140, 275.000],
  ["M9", 256.140, 281.000],
  ["M9", 306.140, 19.000],
  ["M9", 306.140, 25.000],
  ["M9", 306.140, 31.000],
  ["M9", 306.140, 69.000],
  ["M9", 306.140, 75.000],
  ["M9", 306.140, 81.000],
  ["M9", 306.140, 119.000],
  ["M9", 306.140, 125.000],
  ["M9", 306.140, 131.000],
  ["M9", 306.140, 169.000],
  ["M9", 306.140, 175.000],
  ["M9", 306.140, 181.000],
  ["M9", 306.140, 219.000],
  ["M9", 306.140, 225.000],
  ["M9", 306.140, 231.000],
  ["M9", 306.140, 269.000],
  ["M9", 306.140, 275.000],
  ["M9", 306.140, 281.000],
  ["M9", 356.140, 19.000],
  ["M9", 356.140, 25.000],
  ["M9", 356.140, 31.000],
  ["M9", 356.140, 69.000],
  ["M9", 356.140, 75.000],
  ["M9", 356.140, 81.000],
  ["M9", 356.140, 119.000],
  ["M9", 356.140, 125.000],
  ["M9", 356.140, 131.000],
  ["M9", 356.140, 169.000],
  ["M9", 356.140, 175.000],
  ["M9", 356.140, 181.000],
  ["M9", 356.140, 219.000],
  ["M9", 356.140, 225.000],
  ["M9", 356.140, 231.000],
  ["M9", 356.140, 269.000],
  ["M9", 356.140, 275.000],
  ["M9", 356.140, 281.000],
  ["M9", 406.140, 19.000],
  ["M9", 406.140, 25.000],
  ["M9", 406.140, 31.000],
  ["M9", 406.140, 69.000],
  ["M9", 406.140, 75.000],
  ["M9", 406.140, 81.000],
  ["M9", 406.140, 119.000],
  ["M9", 406.140, 125.000],
  ["M9", 406.140, 131.000],
  ["M9", 406.140, 169.000],
  ["M9", 406.140, 175.000],
  ["M9", 406.140, 181.000],
  ["M9", 406.140, 219.000],
  ["M9", 406.140, 225.000],
  ["M9", 406.140, 231.000],
  ["M9", 406.140, 269.000],
  ["M9", 406.140, 275.000],
  ["M9", 406.140, 281.000],
  ["M9", 456.140, 19.000],
  ["M9", 456.140, 25.000],
  ["M9", 456.140, 31.000],
  ["M9", 456.140, 69.000],
  ["M9", 456.140, 75.000],
  ["M9", 456.140, 81.000],
  ["M9", 456.140, 119.000],
  ["M9", 456.140, 125.000],
  ["M9", 456.140, 131.000],
  ["M9", 456.140, 169.000],
  ["M9", 456.140, 175.000],
  ["M9", 456.140, 181.000],
  ["M9", 456.140, 219.000],
  ["M9", 456.140, 225.000],
  ["M9", 456.140, 231.000],
  ["M9", 456.140, 269.000],
  ["M9", 456.140, 275.000],
  ["M9", 456.140, 281.000],
  ["M9", 506.140, 19.000],
  ["M9", 506.140, 25.000],
  ["M9", 506.140, 31.000],
  ["M9", 506.140, 69.000],
  ["M9", 506.140, 75.000],
  ["M9", 506.140, 81.000],
  ["M9", 506.140, 119.000],
  ["M9", 506.140, 125.000],
  ["M9", 506.140, 131.000],
  ["M9", 506.140, 169.000],
  ["M9", 506.140, 175.000],
  ["M9", 506.140, 181.000],
  ["M9", 506.140, 219.000],
  ["M9", 506.140, 225.000],
  ["M9", 506.140, 231.000],
  ["M9", 506.140, 269.000],
  ["M9", 506.140, 275.000],
  ["M9", 506.140, 281.000],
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
