# =============================================================================
# pme_top.sources.toml
# Bump feed points, written by signoff/bump_sources.tcl
# =============================================================================

[power]
sources.VDD = [
  ["M9", 20.160, 12.130],
  ["M9", 20.160, 18.130],
  ["M9", 20.160, 24.130],
  ["M9", 12.160, 12.130],
  ["M9", 12.160, 18.130],
  ["M9", 12.160, 24.130],
  ["M9", 76.160, 12.130],
  ["M9", 76.160, 18.130],
  ["M9", 76.160, 24.130],
  ["M9", 68.160, 12.130],
  ["M9", 68.160, 18.130],
  ["M9", 68.160, 24.130],
  ["M9", 124.160, 12.130],
  ["M9", 124.160, 18.130],
  ["M9", 124.160, 24.130],
  ["M9", 116.160, 12.130],
  ["M9", 116.160, 18.130],
  ["M9", 116.160, 24.130],
  ["M9", 172.160, 12.130],
  ["M9", 172.160, 18.130],
  ["M9", 172.160, 24.130],
  ["M9", 164.160, 12.130],
  ["M9", 164.160, 18.130],
  ["M9", 164.160, 24.130],
  ["M9", 220.160, 12.130],
  ["M9", 220.160, 18.130],
  ["M9", 220.160, 24.130],
  ["M9", 212.160, 12.130],
  ["M9", 212.160, 18.130],
  ["M9", 212.160, 24.130],
  ["M9", 44.160, 37.130],
  ["M9", 44.160, 43.130],
  ["M9", 44.160, 49.130],
  ["M9", 36.160, 37.130],
  ["M9", 36.160, 43.130],
  ["M9", 36.160, 49.130],
  ["M9", 100.160, 37.130],
  ["M9", 100.160, 43.130],
  ["M9", 100.160, 49.130],
  ["M9", 92.160, 37.130],
  ["M9", 92.160, 43.130],
  ["M9", 92.160, 49.130],
  ["M9", 148.160, 37.130],
  ["M9", 148.160, 43.130],
  ["M9", 148.160, 49.130],
  ["M9", 140.160, 37.130],
  ["M9", 140.160, 43.130],
  ["M9", 140.160, 49.130],
  ["M9", 196.160, 37.130],
  ["M9", 196.160, 43.130],
  ["M9", 196.160, 49.130],
  ["M9", 188.160, 37.130],
  ["M9", 188.160, 43.130],
  ["M9", 188.160, 49.130],
  ["M9", 20.160, 62.130],
  ["M9", 20.160, 68.130],
  ["M9", 20.160, 74.130],
  ["M9", 12.160, 62.130],
  ["M9", 12.160, 68.130],
  ["M9", 12.160, 74.130],
  ["M9", 76.160, 62.130],
  ["M9", 76.160, 68.130],
  ["M9", 76.160, 74.130],
  ["M9", 68.160, 62.130],
  ["M9", 68.160, 68.130],
  ["M9", 68.160, 74.130],
  ["M9", 124.160, 62.130],
  ["M9", 124.160, 68.130],
  ["M9", 124.160, 74.130],
  ["M9", 116.160, 62.130],
  ["M9", 116.160, 68.130],
  ["M9", 116.160, 74.130],
  ["M9", 172.160, 62.130],
  ["M9", 172.160, 68.130],
  ["M9", 172.160, 74.130],
  ["M9", 164.160, 62.130],
  ["M9", 164.160, 68.130],
  ["M9", 164.160, 74.130],
  ["M9", 220.160, 62.130],
  ["M9", 220.160, 68.130],
  ["M9", 220.160, 74.130],
  ["M9", 212.160, 62.130],
  ["M9", 212.160, 68.130],
  ["M9", 212.160, 74.130],
  ["M9", 44.160, 87.130],
  ["M9", 44.160, 93.130],
  ["M9", 44.160, 99.130],
  ["M9", 36.160, 87.130],
  ["M9", 36.160, 93.130],
  ["M9", 36.160, 99.130],
  ["M9", 100.160, 87.130],
  ["M9", 100.160, 93.130],
  ["M9", 100.160, 99.130],
  ["M9", 92.160, 87.130],
  ["M9", 92.160, 93.130],
  ["M9", 92.160, 99.130],
  ["M9", 148.160, 87.130],
  ["M9", 148.160, 93.130],
  ["M9", 148.160, 99.130],
  ["M9", 140.160, 87.130],
  ["M9", 140.160, 93.130],
  ["M9", 140.160, 99.130],
  ["M9", 196.160, 87.130],
  ["M9", 196.160, 93.130],
  ["M9", 196.160, 99.130],
  ["M9", 188.160, 87.130],
  ["M9", 188.160, 93.130],
  ["M9", 188.160, 99.130],
  ["M9", 20.160, 112.130],
  ["M9", 20.160, 118.130],
  ["M9", 20.160, 124.130],
  ["M9", 12.160, 112.130],
  ["M9", 12.160, 118.130],
  ["M9", 12.160, 124.130],
  ["M9", 76.160, 112.130],
  ["M9", 76.160, 118.130],
  ["M9", 76.160, 124.130],
  ["M9", 68.160, 112.130],
  ["M9", 68.160, 118.130],
  ["M9", 68.160, 124.130],
  ["M9", 124.160, 112.130],
  ["M9", 124.160, 118.130],
  ["M9", 124.160, 124.130],
  ["M9", 116.160, 112.130],
  ["M9", 116.160, 118.130],
  ["M9", 116.160, 124.130],
  ["M9", 172.160, 112.130],
  ["M9", 172.160, 118.130],
  ["M9", 172.160, 124.130],
  ["M9", 164.160, 112.130],
  ["M9", 164.160, 118.130],
  ["M9", 164.160, 124.130],
  ["M9", 220.160, 112.130],
  ["M9", 220.160, 118.130],
  ["M9", 220.160, 124.130],
  ["M9", 212.160, 112.130],
  ["M9", 212.160, 118.130],
  ["M9", 212.160, 124.130],
  ["M9", 44.160, 137.130],
  ["M9", 44.160, 143.130],
  ["M9", 44.160, 149.130],
  ["M9", 36.160, 137.130],
  ["M9", 36.160, 143.130],
  ["M9", 36.160, 149.130],
  ["M9", 100.160, 137.130],
  ["M9", 100.160, 143.130],
  ["M9", 100.160, 149.130],
  ["M9", 92.160, 137.130],
  ["M9", 92.160, 143.130],
  ["M9", 92.160, 149.130],
  ["M9", 148.160, 137.130],
  ["M9", 148.160, 143.130],
  ["M9", 148.160, 149.130],
  ["M9", 140.160, 137.130],
  ["M9", 140.160, 143.130],
  ["M9", 140.160, 149.130],
  ["M9", 196.160, 137.130],
  ["M9", 196.160, 143.130],
  ["M9", 196.160, 149.130],
  ["M9", 188.160, 137.130],
  ["M9", 188.160, 143.130],
  ["M9", 188.160, 149.130],
  ["M9", 20.160, 162.130],
  ["M9", 20.160, 168.130],
  ["M9", 20.160, 174.130],
  ["M9", 12.160, 162.130],
  ["M9", 12.160, 168.130],
  ["M9", 12.160, 174.130],
  ["M9", 76.160, 162.130],
  ["M9", 76.160, 168.130],
  ["M9", 76.160, 174.130],
  ["M9", 68.160, 162.130],
  ["M9", 68.160, 168.130],
  ["M9", 68.160, 174.130],
  ["M9", 124.160, 162.130],
  ["M9", 124.160, 168.130],
  ["M9", 124.160, 174.130],
  ["M9", 116.160, 162.130],
  ["M9", 116.160, 168.130],
  ["M9", 116.160, 174.130],
  ["M9", 172.160, 162.130],
  ["M9", 172.160, 168.130],
  ["M9", 172.160, 174.130],
  ["M9", 164.160, 162.130],
  ["M9", 164.160, 168.130],
  ["M9", 164.160, 174.130],
  ["M9", 220.160, 162.130],
  ["M9", 220.160, 168.130],
  ["M9", 220.160, 174.130],
  ["M9", 212.160, 162.130],
  ["M9", 212.160, 168.130],
  ["M9", 212.160, 174.130],
  ["M9", 44.160, 187.130],
  ["M9", 44.160, 193.130],
  ["M9", 44.160, 199.130],
  ["M9", 36.160, 187.130],
  ["M9", 36.160, 193.130],
  ["M9", 36.160, 199.130],
  ["M9", 100.160, 187.130],
  ["M9", 100.160, 193.130],
  ["M9", 100.160, 199.130],
  ["M9", 92.160, 187.130],
  ["M9", 92.160, 193.130],
  ["M9", 92.160, 199.130],
  ["M9", 148.160, 187.130],
  ["M9", 148.160, 193.130],
  ["M9", 148.160, 199.130],
  ["M9", 140.160, 187.130],
  ["M9", 140.160, 193.130],
  ["M9", 140.160, 199.130],
  ["M9", 196.160, 187.130],
  ["M9", 196.160, 193.130],
  ["M9", 196.160, 199.130],
  ["M9", 188.160, 187.130],
  ["M9", 188.160, 193.130],
  ["M9", 188.160, 199.130],
  ["M9", 20.160, 212.130],
  ["M9", 20.160, 218.130],
  ["M9", 20.160, 224.130],
  ["M9", 12.160, 212.130],
  ["M9", 12.160, 218.130],
  ["M9", 12.160, 224.130],
  ["M9", 76.160, 212.130],
  ["M9", 76.160, 218.130],
  ["M9", 76.160, 224.130],
  ["M9", 68.160, 212.130],
  ["M9", 68.160, 218.130],
  ["M9", 68.160, 224.130],
  ["M9", 124.160, 212.130],
  ["M9", 124.160, 218.130],
  ["M9", 124.160, 224.130],
  ["M9", 116.160, 212.130],
  ["M9", 116.160, 218.130],
  ["M9", 116.160, 224.130],
  ["M9", 172.160, 212.130],
  ["M9", 172.160, 218.130],
  ["M9", 172.160, 224.130],
  ["M9", 164.160, 212.130],
  ["M9", 164.160, 218.130],
  ["M9", 164.160, 224.130],
  ["M9", 220.160, 212.130],
  ["M9", 220.160, 218.130],
  ["M9", 220.160, 224.130],
  ["M9", 212.160, 212.130],
  ["M9", 212.160, 218.130],
  ["M9", 212.160, 224.130],
  ["M9", 44.160, 237.130],
  ["M9", 44.160, 243.130],
  ["M9", 44.160, 249.130],
  ["M9", 36.160, 237.130],
  ["M9", 36.160, 243.130],
  ["M9", 36.160, 249.130],
  ["M9", 100.160, 237.130],
  ["M9", 100.160, 243.130],
  ["M9", 100.160, 249.130],
  ["M9", 92.160, 237.130],
  ["M9", 92.160, 243.130],
  ["M9", 92.160, 249.130],
  ["M9", 148.160, 237.130],
  ["M9", 148.160, 243.130],
  ["M9", 148.160, 249.130],
  ["M9", 140.160, 237.130],
  ["M9", 140.160, 243.130],
  ["M9", 140.160, 249.130],
  ["M9", 196.160, 237.130],
  ["M9", 196.160, 243.130],
  ["M9", 196.160, 249.130],
  ["M9", 188.160, 237.130],
  ["M9", 188.160, 243.130],
  ["M9", 188.160, 249.130],
  ["M9", 20.160, 262.130],
  ["M9", 20.160, 268.130],
  ["M9", 20.160, 274.130],
  ["M9", 12.160, 262.130],
  ["M9", 12.160, 268.130],
  ["M9", 12.160, 274.130],
  ["M9", 76.160, 262.130],
  ["M9", 76.160, 268.130],
  ["M9", 76.160, 274.130],
  ["M9", 68.160, 262.130],
  ["M9", 68.160, 268.130],
  ["M9", 68.160, 274.130],
  ["M9", 124.160, 262.130],
  ["M9", 124.160, 268.130],
  ["M9", 124.160, 274.130],
  ["M9", 116.160, 262.130],
  ["M9", 116.160, 268.130],
  ["M9", 116.160, 274.130],
  ["M9", 172.160, 262.130],
  ["M9", 172.160, 268.130],
  ["M9", 172.160, 274.130],
  ["M9", 164.160, 262.130],
  ["M9", 164.160, 268.130],
  ["M9", 164.160, 274.130],
  ["M9", 220.160, 262.130],
  ["M9", 220.160, 268.130],
  ["M9", 220.160, 274.130],
  ["M9", 212.160, 262.130],
  ["M9", 212.160, 268.130],
  ["M9", 212.160, 274.130],
  ["M9", 44.160, 287.130],
  ["M9", 44.160, 293.130],
  ["M9", 44.160, 299.130],
  ["M9", 36.160, 287.130],
  ["M9", 36.160, 293.130],
  ["M9", 36.160, 299.130],
  ["M9", 100.160, 287.130],
  ["M9", 100.160, 293.130],
  ["M9", 100.160, 299.130],
  ["M9", 92.160, 287.130],
  ["M9", 92.160, 293.130],
  ["M9", 92.160, 299.130],
  ["M9", 148.160, 287.130],
  ["M9", 148.160, 293.130],
  ["M9", 148.160, 299.130],
  ["M9", 140.160, 287.130],
  ["M9", 140.160, 293.130],
  ["M9", 140.160, 299.130],
  ["M9", 196.160, 287.130],
  ["M9", 196.160, 293.130],
  ["M9", 196.160, 299.130],
  ["M9", 188.160, 287.130],
  ["M9", 188.160, 293.130],
  ["M9", 188.160, 299.130],
  ["M9", 20.160, 312.130],
  ["M9", 20.160, 318.130],
  ["M9", 20.160, 324.130],
  ["M9", 12.160, 312.130],
  ["M9", 12.160, 318.130],
  ["M9", 12.160, 324.130],
  ["M9", 76.160, 312.130],
  ["M9", 76.160, 318.130],
  ["M9", 76.160, 324.130],
  ["M9", 68.160, 312.130],
  ["M9", 68.160, 318.130],
  ["M9", 68.160, 324.130],
  ["M9", 124.160, 312.130],
  ["M9", 124.160, 318.130],
  ["M9", 124.160, 324.130],
  ["M9", 116.160, 312.130],
  ["M9", 116.160, 318.130],
  ["M9", 116.160, 324.130],
  ["M9", 172.160, 312.130],
  ["M9", 172.160, 318.130],
  ["M9", 172.160, 324.130],
  ["M9", 164.160, 312.130],
  ["M9", 164.160, 318.130],
  ["M9", 164.160, 324.130],
  ["M9", 220.160, 312.130],
  ["M9", 220.160, 318.130],
  ["M9", 220.160, 324.130],
  ["M9", 212.160, 312.130],
  ["M9", 212.160, 318.130],
  ["M9", 212.160, 324.130],
  ["M9", 44.160, 337.130],
  ["M9", 44.160, 343.130],
  ["M9", 44.160, 349.130],
  ["M9", 36.160, 337.130],
  ["M9", 36.160, 343.130],
  ["M9", 36.160, 349.130],
  ["M9", 100.160, 337.130],
  ["M9", 100.160, 343.130],
  ["M9", 100.160, 349.130],
  ["M9", 92.160, 337.130],
  ["M9", 92.160, 343.130],
  ["M9", 92.160, 349.130],
  ["M9", 148.160, 337.130],
  ["M9", 148.160, 343.130],
  ["M9", 148.160, 349.130],
  ["M9", 140.160, 337.130],
  ["M9", 140.160, 343.130],
  ["M9", 140.160, 349.130],
  ["M9", 196.160, 337.130],
  ["M9", 196.160, 343.130],
  ["M9", 196.160, 349.130],
  ["M9", 188.160, 337.130],
  ["M9", 188.160, 343.130],
  ["M9", 188.160, 349.130],
]
sources.VSS = [
  ["M9", 48.160, 12.130],
  ["M9", 48.160, 18.130],
  ["M9", 48.160, 24.130],
  ["M9", 40.160, 12.130],
  ["M9", 40.160, 18.130],
  ["M9", 40.160, 24.130],
  ["M9", 96.160, 12.130],
  ["M9", 96.160, 18.130],
  ["M9", 96.160, 24.130],
  ["M9", 88.160, 12.130],
  ["M9", 88.160, 18.130],
  ["M9", 88.160, 24.130],
  ["M9", 144.160, 12.130],
  ["M9", 144.160, 18.130],
  ["M9", 144.160, 24.130],
  ["M9", 136.160, 12.130],
  ["M9", 136.160, 18.130],
  ["M9", 136.160, 24.130],
  ["M9", 200.160, 12.130],
  ["M9", 200.160, 18.130],
  ["M9", 200.160, 24.130],
  ["M9", 192.160, 12.130],
  ["M9", 192.160, 18.130],
  ["M9", 192.160, 24.130],
  ["M9", 24.160, 37.130],
  ["M9", 24.160, 43.130],
  ["M9", 24.160, 49.130],
  ["M9", 16.160, 37.130],
  ["M9", 16.160, 43.130],
  ["M9", 16.160, 49.130],
  ["M9", 72.160, 37.130],
  ["M9", 72.160, 43.130],
  ["M9", 72.160, 49.130],
  ["M9", 64.160, 37.130],
  ["M9", 64.160, 43.130],
  ["M9", 64.160, 49.130],
  ["M9", 120.160, 37.130],
  ["M9", 120.160, 43.130],
  ["M9", 120.160, 49.130],
  ["M9", 112.160, 37.130],
  ["M9", 112.160, 43.130],
  ["M9", 112.160, 49.130],
  ["M9", 176.160, 37.130],
  ["M9", 176.160, 43.130],
  ["M9", 176.160, 49.130],
  ["M9", 168.160, 37.130],
  ["M9", 168.160, 43.130],
  ["M9", 168.160, 49.130],
  ["M9", 224.160, 37.130],
  ["M9", 224.160, 43.130],
  ["M9", 224.160, 49.130],
  ["M9", 216.160, 37.130],
  ["M9", 216.160, 43.130],
  ["M9", 216.160, 49.130],
  ["M9", 48.160, 62.130],
  ["M9", 48.160, 68.130],
  ["M9", 48.160, 74.130],
  ["M9", 40.160, 62.130],
  ["M9", 40.160, 68.130],
  ["M9", 40.160, 74.130],
  ["M9", 96.160, 62.130],
  ["M9", 96.160, 68.130],
  ["M9", 96.160, 74.130],
  ["M9", 88.160, 62.130],
  ["M9", 88.160, 68.130],
  ["M9", 88.160, 74.130],
  ["M9", 144.160, 62.130],
  ["M9", 144.160, 68.130],
  ["M9", 144.160, 74.130],
  ["M9", 136.160, 62.130],
  ["M9", 136.160, 68.130],
  ["M9", 136.160, 74.130],
  ["M9", 200.160, 62.130],
  ["M9", 200.160, 68.130],
  ["M9", 200.160, 74.130],
  ["M9", 192.160, 62.130],
  ["M9", 192.160, 68.130],
  ["M9", 192.160, 74.130],
  ["M9", 24.160, 87.130],
  ["M9", 24.160, 93.130],
  ["M9", 24.160, 99.130],
  ["M9", 16.160, 87.130],
  ["M9", 16.160, 93.130],
  ["M9", 16.160, 99.130],
  ["M9", 72.160, 87.130],
  ["M9", 72.160, 93.130],
  ["M9", 72.160, 99.130],
  ["M9", 64.160, 87.130],
  ["M9", 64.160, 93.130],
  ["M9", 64.160, 99.130],
  ["M9", 120.160, 87.130],
  ["M9", 120.160, 93.130],
  ["M9", 120.160, 99.130],
  ["M9", 112.160, 87.130],
  ["M9", 112.160, 93.130],
  ["M9", 112.160, 99.130],
  ["M9", 176.160, 87.130],
  ["M9", 176.160, 93.130],
  ["M9", 176.160, 99.130],
  ["M9", 168.160, 87.130],
  ["M9", 168.160, 93.130],
  ["M9", 168.160, 99.130],
  ["M9", 224.160, 87.130],
  ["M9", 224.160, 93.130],
  ["M9", 224.160, 99.130],
  ["M9", 216.160, 87.130],
  ["M9", 216.160, 93.130],
  ["M9", 216.160, 99.130],
  ["M9", 48.160, 112.130],
  ["M9", 48.160, 118.130],
  ["M9", 48.160, 124.130],
  ["M9", 40.160, 112.130],
  ["M9", 40.160, 118.130],
  ["M9", 40.160, 124.130],
  ["M9", 96.160, 112.130],
  ["M9", 96.160, 118.130],
  ["M9", 96.160, 124.130],
  ["M9", 88.160, 112.130],
  ["M9", 88.160, 118.130],
  ["M9", 88.160, 124.130],
  ["M9", 144.160, 112.130],
  ["M9", 144.160, 118.130],
  ["M9", 144.160, 124.130],
  ["M9", 136.160, 112.130],
  ["M9", 136.160, 118.130],
  ["M9", 136.160, 124.130],
  ["M9", 200.160, 112.130],
  ["M9", 200.160, 118.130],
  ["M9", 200.160, 124.130],
  ["M9", 192.160, 112.130],
  ["M9", 192.160, 118.130],
  ["M9", 192.160, 124.130],
  ["M9", 24.160, 137.130],
  ["M9", 24.160, 143.130],
  ["M9", 24.160, 149.130],
  ["M9", 16.160, 137.130],
  ["M9", 16.160, 143.130],
  ["M9", 16.160, 149.130],
  ["M9", 72.160, 137.130],
  ["M9", 72.160, 143.130],
  ["M9", 72.160, 149.130],
  ["M9", 64.160, 137.130],
  ["M9", 64.160, 143.130],
  ["M9", 64.160, 149.130],
  ["M9", 120.160, 137.130],
  ["M9", 120.160, 143.130],
  ["M9", 120.160, 149.130],
  ["M9", 112.160, 137.130],
  ["M9", 112.160, 143.130],
  ["M9", 112.160, 149.130],
  ["M9", 176.160, 137.130],
  ["M9", 176.160, 143.130],
  ["M9", 176.160, 149.130],
  ["M9", 168.160, 137.130],
  ["M9", 168.160, 143.130],
  ["M9", 168.160, 149.130],
  ["M9", 224.160, 137.130],
  ["M9", 224.160, 143.130],
  ["M9", 224.160, 149.130],
  ["M9", 216.160, 137.130],
  ["M9", 216.160, 143.130],
  ["M9", 216.160, 149.130],
  ["M9", 48.160, 162.130],
  ["M9", 48.160, 168.130],
  ["M9", 48.160, 174.130],
  ["M9", 40.160, 162.130],
  ["M9", 40.160, 168.130],
  ["M9", 40.160, 174.130],
  ["M9", 96.160, 162.130],
  ["M9", 96.160, 168.130],
  ["M9", 96.160, 174.130],
  ["M9", 88.160, 162.130],
  ["M9", 88.160, 168.130],
  ["M9", 88.160, 174.130],
  ["M9", 144.160, 162.130],
  ["M9", 144.160, 168.130],
  ["M9", 144.160, 174.130],
  ["M9", 136.160, 162.130],
  ["M9", 136.160, 168.130],
  ["M9", 136.160, 174.130],
  ["M9", 200.160, 162.130],
  ["M9", 200.160, 168.130],
  ["M9", 200.160, 174.130],
  ["M9", 192.160, 162.130],
  ["M9", 192.160, 168.130],
  ["M9", 192.160, 174.130],
  ["M9", 24.160, 187.130],
  ["M9", 24.160, 193.130],
  ["M9", 24.160, 199.130],
  ["M9", 16.160, 187.130],
  ["M9", 16.160, 193.130],
  ["M9", 16.160, 199.130],
  ["M9", 72.160, 187.130],
  ["M9", 72.160, 193.130],
  ["M9", 72.160, 199.130],
  ["M9", 64.160, 187.130],
  ["M9", 64.160, 193.130],
  ["M9", 64.160, 199.130],
  ["M9", 120.160, 187.130],
  ["M9", 120.160, 193.130],
  ["M9", 120.160, 199.130],
  ["M9", 112.160, 187.130],
  ["M9", 112.160, 193.130],
  ["M9", 112.160, 199.130],
  ["M9", 176.160, 187.130],
  ["M9", 176.160, 193.130],
  ["M9", 176.160, 199.130],
  ["M9", 168.160, 187.130],
  ["M9", 168.160, 193.130],
  ["M9", 168.160, 199.130],
  ["M9", 224.160, 187.130],
  ["M9", 224.160, 193.130],
  ["M9", 224.160, 199.130],
  ["M9", 216.160, 187.130],
  ["M9", 216.160, 193.130],
  ["M9", 216.160, 199.130],
  ["M9", 48.160, 212.130],
  ["M9", 48.160, 218.130],
  ["M9", 48.160, 224.130],
  ["M9", 40.160, 212.130],
  ["M9", 40.160, 218.130],
  ["M9", 40.160, 224.130],
  ["M9", 96.160, 212.130],
  ["M9", 96.160, 218.130],
  ["M9", 96.160, 224.130],
  ["M9", 88.160, 212.130],
  ["M9", 88.160, 218.130],
  ["M9", 88.160, 224.130],
  ["M9", 144.160, 212.130],
  ["M9", 144.160, 218.130],
  ["M9", 144.160, 224.130],
  ["M9", 136.160, 212.130],
  ["M9", 136.160, 218.130],
  ["M9", 136.160, 224.130],
  ["M9", 200.160, 212.130],
  ["M9", 200.160, 218.130],
  ["M9", 200.160, 224.130],
  ["M9", 192.160, 212.130],
  ["M9", 192.160, 218.130],
  ["M9", 192.160, 224.130],
  ["M9", 24.160, 237.130],
  ["M9", 24.160, 243.130],
  ["M9", 24.160, 249.130],
  ["M9", 16.160, 237.130],
  ["M9", 16.160, 243.130],
  ["M9", 16.160, 249.130],
  ["M9", 72.160, 237.130],
  ["M9", 72.160, 243.130],
  ["M9", 72.160, 249.130],
  ["M9", 64.160, 237.130],
  ["M9", 64.160, 243.130],
  ["M9", 64.160, 249.130],
  ["M9", 120.160, 237.130],
  ["M9", 120.160, 243.130],
  ["M9", 120.160, 249.130],
  ["M9", 112.160, 237.130],
  ["M9", 112.160, 243.130],
  ["M9", 112.160, 249.130],
  ["M9", 176.160, 237.130],
  ["M9", 176.160, 243.130],
  ["M9", 176.160, 249.130],
  ["M9", 168.160, 237.130],
  ["M9", 168.160, 243.130],
  ["M9", 168.160, 249.130],
  ["M9", 224.160, 237.130],
  ["M9", 224.160, 243.130],
  ["M9", 224.160, 249.130],
  ["M9", 216.160, 237.130],
  ["M9", 216.160, 243.130],
  ["M9", 216.160, 249.130],
  ["M9", 48.160, 262.130],
  ["M9", 48.160, 268.130],
  ["M9", 48.160, 274.130],
  ["M9", 40.160, 262.130],
  ["M9", 40.160, 268.130],
  ["M9", 40.160, 274.130],
  ["M9", 96.160, 262.130],
  ["M9", 96.160, 268.130],
  ["M9", 96.160, 274.130],
  ["M9", 88.160, 262.130],
  ["M9", 88.160, 268.130],
  ["M9", 88.160, 274.130],
  ["M9", 144.160, 262.130],
  ["M9", 144.160, 268.130],
  ["M9", 144.160, 274.130],
  ["M9", 136.160, 262.130],
  ["M9", 136.160, 268.130],
  ["M9", 136.160, 274.130],
  ["M9", 200.160, 262.130],
  ["M9", 200.160, 268.130],
  ["M9", 200.160, 274.130],
  ["M9", 192.160, 262.130],
  ["M9", 192.160, 268.130],
  ["M9", 192.160, 274.130],
  ["M9", 24.160, 287.130],
  ["M9", 24.160, 293.130],
  ["M9", 24.160, 299.130],
  ["M9", 16.160, 287.130],
  ["M9", 16.160, 293.130],
  ["M9", 16.160, 299.130],
  ["M9", 72.160, 287.130],
  ["M9", 72.160, 293.130],
  ["M9", 72.160, 299.130],
  ["M9", 64.160, 287.130],
  ["M9", 64.160, 293.130],
  ["M9", 64.160, 299.130],
  ["M9", 120.160, 287.130],
  ["M9", 120.160, 293.130],
  ["M9", 120.160, 299.130],
  ["M9", 112.160, 287.130],
  ["M9", 112.160, 293.130],
  ["M9", 112.160, 299.130],
  ["M9", 176.160, 287.130],
  ["M9", 176.160, 293.130],
  ["M9", 176.160, 299.130],
  ["M9", 168.160, 287.130],
  ["M9", 168.160, 293.130],
  ["M9", 168.160, 299.130],
  ["M9", 224.160, 287.130],
  ["M9", 224.160, 293.130],
  ["M9", 224.160, 299.130],
  ["M9", 216.160, 287.130],
  ["M9", 216.160, 293.130],
  ["M9", 216.160, 299.130],
  ["M9", 48.160, 312.130],
  ["M9", 48.160, 318.130],
  ["M9", 48.160, 324.130],
  ["M9", 40.160, 312.130],
  ["M9", 40.160, 318.130],
  ["M9", 40.160, 324.130],
  ["M9", 96.160, 312.130],
  ["M9", 96.160, 318.130],
  ["M9", 96.160, 324.130],
  ["M9", 88.160, 312.130],
  ["M9", 88.160, 318.130],
  ["M9", 88.160, 324.130],
  ["M9", 144.160, 312.130],
  ["M9", 144.160, 318.130],
  ["M9", 144.160, 324.130],
  ["M9", 136.160, 312.130],
  ["M9", 136.160, 318.130],
  ["M9", 136.160, 324.130],
  ["M9", 200.160, 312.130],
  ["M9", 200.160, 318.130],
  ["M9", 200.160, 324.130],
  ["M9", 192.160, 312.130],
  ["M9", 192.160, 318.130],
  ["M9", 192.160, 324.130],
  ["M9", 24.160, 337.130],
  ["M9", 24.160, 343.130],
  ["M9", 24.160, 349.130],
  ["M9", 16.160, 337.130],
  ["M9", 16.160, 343.130],
  ["M9", 16.160, 349.130],
  ["M9", 72.160, 337.130],
  ["M9", 72.160, 343.130],
  ["M9", 72.160, 349.130],
  ["M9", 64.160, 337.130],
  ["M9", 64.160, 343.130],
  ["M9", 64.160, 349.130],
  ["M9", 120.160, 337.130],
  ["M9", 120.160, 343.130],
  ["M9", 120.160, 349.130],
  ["M9", 112.160, 337.130],
  ["M9", 112.160, 343.130],
  ["M9", 112.160, 349.130],
  ["M9", 176.160, 337.130],
  ["M9", 176.160, 343.130],
  ["M9", 176.160, 349.130],
  ["M9", 168.160, 337.130],
  ["M9", 168.160, 343.130],
  ["M9", 168.160, 349.130],
  ["M9", 224.160, 337.130],
  ["M9", 224.160, 343.130],
  ["M9", 224.160, 349.130],
  ["M9", 216.160, 337.130],
  ["M9", 216.160, 343.130],
  ["M9", 216.160, 349.130],
]
