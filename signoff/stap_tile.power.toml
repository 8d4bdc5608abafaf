# Tile supply feed points, written by scripts/tile_power_sources.py
[power]
sources.VDD = [
  ["Metal5", 36.3, 691.74],
  ["Metal5", 96.78, 691.74],
  ["Metal5", 157.26, 691.74],
  ["Metal5", 217.74, 691.74],
  ["Metal5", 278.22, 691.74],
  ["Metal5", 338.7, 691.74],
  ["Metal5", 399.18, 691.74],
  ["Metal5", 459.66, 691.74],
  ["Metal5", 520.14, 691.74],
  ["Metal5", 580.62, 691.74],
  ["Metal5", 641.1, 691.74],
  ["Metal5", 701.58, 691.74],
  ["Metal5", 36.3, 661.5],
  ["Metal5", 96.78, 661.5],
  ["Metal5", 157.26, 661.5],
  ["Metal5", 217.74, 661.5],
  ["Metal5", 278.22, 661.5],
  ["Metal5", 338.7, 661.5],
  ["Metal5", 399.18, 661.5],
  ["Metal5", 459.66, 661.5],
  ["Metal5", 520.14, 661.5],
  ["Metal5", 580.62, 661.5],
  ["Metal5", 641.1, 661.5],
  ["Metal5", 701.58, 661.5],
  ["Metal5", 36.3, 631.26],
  ["Metal5", 96.78, 631.26],
  ["Metal5", 157.26, 631.26],
  ["Metal5", 217.74, 631.26],
  ["Metal5", 278.22, 631.26],
  ["Metal5", 338.7, 631.26],
  ["Metal5", 399.18, 631.26],
  ["Metal5", 459.66, 631.26],
  ["Metal5", 520.14, 631.26],
  ["Metal5", 580.62, 631.26],
  ["Metal5", 641.1, 631.26],
  ["Metal5", 701.58, 631.26],
  ["Metal5", 36.3, 601.02],
  ["Metal5", 96.78, 601.02],
  ["Metal5", 157.26, 601.02],
  ["Metal5", 217.74, 601.02],
  ["Metal5", 278.22, 601.02],
  ["Metal5", 338.7, 601.02],
  ["Metal5", 399.18, 601.02],
  ["Metal5", 459.66, 601.02],
  ["Metal5", 520.14, 601.02],
  ["Metal5", 580.62, 601.02],
  ["Metal5", 641.1, 601.02],
  ["Metal5", 701.58, 601.02],
  ["Metal5", 36.3, 570.78],
  ["Metal5", 96.78, 570.78],
  ["Metal5", 157.26, 570.78],
  ["Metal5", 217.74, 570.78],
  ["Metal5", 278.22, 570.78],
  ["Metal5", 338.7, 570.78],
  ["Metal5", 399.18, 570.78],
  ["Metal5", 459.66, 570.78],
  ["Metal5", 520.14, 570.78],
  ["Metal5", 580.62, 570.78],
  ["Metal5", 641.1, 570.78],
  ["Metal5", 701.58, 570.78],
  ["Metal5", 36.3, 540.54],
  ["Metal5", 96.78, 540.54],
  ["Metal5", 157.26, 540.54],
  ["Metal5", 217.74, 540.54],
  ["Metal5", 278.22, 540.54],
  ["Metal5", 338.7, 540.54],
  ["Metal5", 399.18, 540.54],
  ["Metal5", 459.66, 540.54],
  ["Metal5", 520.14, 540.54],
  ["Metal5", 580.62, 540.54],
  ["Metal5", 641.1, 540.54],
  ["Metal5", 701.58, 540.54],
  ["Metal5", 36.3, 510.3],
  ["Metal5", 96.78, 510.3],
  ["Metal5", 157.26, 510.3],
  ["Metal5", 217.74, 510.3],
  ["Metal5", 278.22, 510.3],
  ["Metal5", 338.7, 510.3],
  ["Metal5", 399.18, 510.3],
  ["Metal5", 459.66, 510.3],
  ["Metal5", 520.14, 510.3],
  ["Metal5", 580.62, 510.3],
  ["Metal5", 641.1, 510.3],
  ["Metal5", 701.58, 510.3],
  ["Metal5", 36.3, 480.06],
  ["Metal5", 96.78, 480.06],
  ["Metal5", 157.26, 480.06],
  ["Metal5", 217.74, 480.06],
  ["Metal5", 278.22, 480.06],
  ["Metal5", 338.7, 480.06],
  ["Metal5", 399.18, 480.06],
  ["Metal5", 459.66, 480.06],
  ["Metal5", 520.14, 480.06],
  ["Metal5", 580.62, 480.06],
  ["Metal5", 641.1, 480.06],
  ["Metal5", 701.58, 480.06],
  ["Metal5", 36.3, 449.82],
  ["Metal5", 96.78, 449.82],
  ["Metal5", 157.26, 449.82],
  ["Metal5", 217.74, 449.82],
  ["Metal5", 278.22, 449.82],
  ["Metal5", 338.7, 449.82],
  ["Metal5", 399.18, 449.82],
  ["Metal5", 459.66, 449.82],
  ["Metal5", 520.14, 449.82],
  ["Metal5", 580.62, 449.82],
  ["Metal5", 641.1, 449.82],
  ["Metal5", 701.58, 449.82],
  ["Metal5", 36.3, 419.58],
  ["Metal5", 96.78, 419.58],
  ["Metal5", 157.26, 419.58],
  ["Metal5", 217.74, 419.58],
  ["Metal5", 278.22, 419.58],
  ["Metal5", 338.7, 419.58],
  ["Metal5", 399.18, 419.58],
  ["Metal5", 459.66, 419.58],
  ["Metal5", 520.14, 419.58],
  ["Metal5", 580.62, 419.58],
  ["Metal5", 641.1, 419.58],
  ["Metal5", 701.58, 419.58],
  ["Metal5", 36.3, 389.34],
  ["Metal5", 96.78, 389.34],
  ["Metal5", 157.26, 389.34],
  ["Metal5", 217.74, 389.34],
  ["Metal5", 278.22, 389.34],
  ["Metal5", 338.7, 389.34],
  ["Metal5", 399.18, 389.34],
  ["Metal5", 459.66, 389.34],
  ["Metal5", 520.14, 389.34],
  ["Metal5", 580.62, 389.34],
  ["Metal5", 641.1, 389.34],
  ["Metal5", 701.58, 389.34],
  ["Metal5", 36.3, 359.1],
  ["Metal5", 96.78, 359.1],
  ["Metal5", 157.26, 359.1],
  ["Metal5", 217.74, 359.1],
  ["Metal5", 278.22, 359.1],
  ["Metal5", 338.7, 359.1],
  ["Metal5", 399.18, 359.1],
  ["Metal5", 459.66, 359.1],
  ["Metal5", 520.14, 359.1],
  ["Metal5", 580.62, 359.1],
  ["Metal5", 641.1, 359.1],
  ["Metal5", 701.58, 359.1],
  ["Metal5", 36.3, 328.86],
  ["Metal5", 96.78, 328.86],
  ["Metal5", 157.26, 328.86],
  ["Metal5", 217.74, 328.86],
  ["Metal5", 278.22, 328.86],
  ["Metal5", 338.7, 328.86],
  ["Metal5", 399.18, 328.86],
  ["Metal5", 459.66, 328.86],
  ["Metal5", 520.14, 328.86],
  ["Metal5", 580.62, 328.86],
  ["Metal5", 641.1, 328.86],
  ["Metal5", 701.58, 328.86],
  ["Metal5", 36.3, 298.62],
  ["Metal5", 96.78, 298.62],
  ["Metal5", 157.26, 298.62],
  ["Metal5", 217.74, 298.62],
  ["Metal5", 278.22, 298.62],
  ["Metal5", 338.7, 298.62],
  ["Metal5", 399.18, 298.62],
  ["Metal5", 459.66, 298.62],
  ["Metal5", 520.14, 298.62],
  ["Metal5", 580.62, 298.62],
  ["Metal5", 641.1, 298.62],
  ["Metal5", 701.58, 298.62],
  ["Metal5", 36.3, 268.38],
  ["Metal5", 96.78, 268.38],
  ["Metal5", 157.26, 268.38],
  ["Metal5", 217.74, 268.38],
  ["Metal5", 278.22, 268.38],
  ["Metal5", 338.7, 268.38],
  ["Metal5", 399.18, 268.38],
  ["Metal5", 459.66, 268.38],
  ["Metal5", 520.14, 268.38],
  ["Metal5", 580.62, 268.38],
  ["Metal5", 641.1, 268.38],
  ["Metal5", 701.58, 268.38],
  ["Metal5", 36.3, 238.14],
  ["Metal5", 96.78, 238.14],
  ["Metal5", 157.26, 238.14],
  ["Metal5", 217.74, 238.14],
  ["Metal5", 278.22, 238.14],
  ["Metal5", 338.7, 238.14],
  ["Metal5", 399.18, 238.14],
  ["Metal5", 459.66, 238.14],
  ["Metal5", 520.14, 238.14],
  ["Metal5", 580.62, 238.14],
  ["Metal5", 641.1, 238.14],
  ["Metal5", 701.58, 238.14],
  ["Metal5", 36.3, 207.9],
  ["Metal5", 96.78, 207.9],
  ["Metal5", 157.26, 207.9],
  ["Metal5", 217.74, 207.9],
  ["Metal5", 278.22, 207.9],
  ["Metal5", 338.7, 207.9],
  ["Metal5", 399.18, 207.9],
  ["Metal5", 459.66, 207.9],
  ["Metal5", 520.14, 207.9],
  ["Metal5", 580.62, 207.9],
  ["Metal5", 641.1, 207.9],
  ["Metal5", 701.58, 207.9],
  ["Metal5", 36.3, 177.66],
  ["Metal5", 96.78, 177.66],
  ["Metal5", 157.26, 177.66],
  ["Metal5", 217.74, 177.66],
  ["Metal5", 278.22, 177.66],
  ["Metal5", 338.7, 177.66],
  ["Metal5", 399.18, 177.66],
  ["Metal5", 459.66, 177.66],
  ["Metal5", 520.14, 177.66],
  ["Metal5", 580.62, 177.66],
  ["Metal5", 641.1, 177.66],
  ["Metal5", 701.58, 177.66],
  ["Metal5", 36.3, 147.42],
  ["Metal5", 96.78, 147.42],
  ["Metal5", 157.26, 147.42],
  ["Metal5", 217.74, 147.42],
  ["Metal5", 278.22, 147.42],
  ["Metal5", 338.7, 147.42],
  ["Metal5", 399.18, 147.42],
  ["Metal5", 459.66, 147.42],
  ["Metal5", 520.14, 147.42],
  ["Metal5", 580.62, 147.42],
  ["Metal5", 641.1, 147.42],
  ["Metal5", 701.58, 147.42],
  ["Metal5", 36.3, 117.18],
  ["Metal5", 96.78, 117.18],
  ["Metal5", 157.26, 117.18],
  ["Metal5", 217.74, 117.18],
  ["Metal5", 278.22, 117.18],
  ["Metal5", 338.7, 117.18],
  ["Metal5", 399.18, 117.18],
  ["Metal5", 459.66, 117.18],
  ["Metal5", 520.14, 117.18],
  ["Metal5", 580.62, 117.18],
  ["Metal5", 641.1, 117.18],
  ["Metal5", 701.58, 117.18],
  ["Metal5", 36.3, 86.94],
  ["Metal5", 96.78, 86.94],
  ["Metal5", 157.26, 86.94],
  ["Metal5", 217.74, 86.94],
  ["Metal5", 278.22, 86.94],
  ["Metal5", 338.7, 86.94],
  ["Metal5", 399.18, 86.94],
  ["Metal5", 459.66, 86.94],
  ["Metal5", 520.14, 86.94],
  ["Metal5", 580.62, 86.94],
  ["Metal5", 641.1, 86.94],
  ["Metal5", 701.58, 86.94],
  ["Metal5", 36.3, 56.7],
  ["Metal5", 96.78, 56.7],
  ["Metal5", 157.26, 56.7],
  ["Metal5", 217.74, 56.7],
  ["Metal5", 278.22, 56.7],
  ["Metal5", 338.7, 56.7],
  ["Metal5", 399.18, 56.7],
  ["Metal5", 459.66, 56.7],
  ["Metal5", 520.14, 56.7],
  ["Metal5", 580.62, 56.7],
  ["Metal5", 641.1, 56.7],
  ["Metal5", 701.58, 56.7],
  ["Metal5", 36.3, 26.46],
  ["Metal5", 96.78, 26.46],
  ["Metal5", 157.26, 26.46],
  ["Metal5", 217.74, 26.46],
  ["Metal5", 278.22, 26.46],
  ["Metal5", 338.7, 26.46],
  ["Metal5", 399.18, 26.46],
  ["Metal5", 459.66, 26.46],
  ["Metal5", 520.14, 26.46],
  ["Metal5", 580.62, 26.46],
  ["Metal5", 641.1, 26.46],
  ["Metal5", 701.58, 26.46],
]
sources.VSS = [
  ["Metal5", 6.06, 676.62],
  ["Metal5", 66.54, 676.62],
  ["Metal5", 127.02, 676.62],
  ["Metal5", 187.5, 676.62],
  ["Metal5", 247.98, 676.62],
  ["Metal5", 308.46, 676.62],
  ["Metal5", 368.94, 676.62],
  ["Metal5", 429.42, 676.62],
  ["Metal5", 489.9, 676.62],
  ["Metal5", 550.38, 676.62],
  ["Metal5", 610.86, 676.62],
  ["Metal5", 671.34, 676.62],
  ["Metal5", 6.06, 646.38],
  ["Metal5", 66.54, 646.38],
  ["Metal5", 127.02, 646.38],
  ["Metal5", 187.5, 646.38],
  ["Metal5", 247.98, 646.38],
  ["Metal5", 308.46, 646.38],
  ["Metal5", 368.94, 646.38],
  ["Metal5", 429.42, 646.38],
  ["Metal5", 489.9, 646.38],
  ["Metal5", 550.38, 646.38],
  ["Metal5", 610.86, 646.38],
  ["Metal5", 671.34, 646.38],
  ["Metal5", 6.06, 616.14],
  ["Metal5", 66.54, 616.14],
  ["Metal5", 127.02, 616.14],
  ["Metal5", 187.5, 616.14],
  ["Metal5", 247.98, 616.14],
  ["Metal5", 308.46, 616.14],
  ["Metal5", 368.94, 616.14],
  ["Metal5", 429.42, 616.14],
  ["Metal5", 489.9, 616.14],
  ["Metal5", 550.38, 616.14],
  ["Metal5", 610.86, 616.14],
  ["Metal5", 671.34, 616.14],
  ["Metal5", 6.06, 585.9],
  ["Metal5", 66.54, 585.9],
  ["Metal5", 127.02, 585.9],
  ["Metal5", 187.5, 585.9],
  ["Metal5", 247.98, 585.9],
  ["Metal5", 308.46, 585.9],
  ["Metal5", 368.94, 585.9],
  ["Metal5", 429.42, 585.9],
  ["Metal5", 489.9, 585.9],
  ["Metal5", 550.38, 585.9],
  ["Metal5", 610.86, 585.9],
  ["Metal5", 671.34, 585.9],
  ["Metal5", 6.06, 555.66],
  ["Metal5", 66.54, 555.66],
  ["Metal5", 127.02, 555.66],
  ["Metal5", 187.5, 555.66],
  ["Metal5", 247.98, 555.66],
  ["Metal5", 308.46, 555.66],
  ["Metal5", 368.94, 555.66],
  ["Metal5", 429.42, 555.66],
  ["Metal5", 489.9, 555.66],
  ["Metal5", 550.38, 555.66],
  ["Metal5", 610.86, 555.66],
  ["Metal5", 671.34, 555.66],
  ["Metal5", 6.06, 525.42],
  ["Metal5", 66.54, 525.42],
  ["Metal5", 127.02, 525.42],
  ["Metal5", 187.5, 525.42],
  ["Metal5", 247.98, 525.42],
  ["Metal5", 308.46, 525.42],
  ["Metal5", 368.94, 525.42],
  ["Metal5", 429.42, 525.42],
  ["Metal5", 489.9, 525.42],
  ["Metal5", 550.38, 525.42],
  ["Metal5", 610.86, 525.42],
  ["Metal5", 671.34, 525.42],
  ["Metal5", 6.06, 495.18],
  ["Metal5", 66.54, 495.18],
  ["Metal5", 127.02, 495.18],
  ["Metal5", 187.5, 495.18],
  ["Metal5", 247.98, 495.18],
  ["Metal5", 308.46, 495.18],
  ["Metal5", 368.94, 495.18],
  ["Metal5", 429.42, 495.18],
  ["Metal5", 489.9, 495.18],
  ["Metal5", 550.38, 495.18],
  ["Metal5", 610.86, 495.18],
  ["Metal5", 671.34, 495.18],
  ["Metal5", 6.06, 464.94],
  ["Metal5", 66.54, 464.94],
  ["Metal5", 127.02, 464.94],
  ["Metal5", 187.5, 464.94],
  ["Metal5", 247.98, 464.94],
  ["Metal5", 308.46, 464.94],
  ["Metal5", 368.94, 464.94],
  ["Metal5", 429.42, 464.94],
  ["Metal5", 489.9, 464.94],
  ["Metal5", 550.38, 464.94],
  ["Metal5", 610.86, 464.94],
  ["Metal5", 671.34, 464.94],
  ["Metal5", 6.06, 434.7],
  ["Metal5", 66.54, 434.7],
  ["Metal5", 127.02, 434.7],
  ["Metal5", 187.5, 434.7],
  ["Metal5", 247.98, 434.7],
  ["Metal5", 308.46, 434.7],
  ["Metal5", 368.94, 434.7],
  ["Metal5", 429.42, 434.7],
  ["Metal5", 489.9, 434.7],
  ["Metal5", 550.38, 434.7],
  ["Metal5", 610.86, 434.7],
  ["Metal5", 671.34, 434.7],
  ["Metal5", 6.06, 404.46],
  ["Metal5", 66.54, 404.46],
  ["Metal5", 127.02, 404.46],
  ["Metal5", 187.5, 404.46],
  ["Metal5", 247.98, 404.46],
  ["Metal5", 308.46, 404.46],
  ["Metal5", 368.94, 404.46],
  ["Metal5", 429.42, 404.46],
  ["Metal5", 489.9, 404.46],
  ["Metal5", 550.38, 404.46],
  ["Metal5", 610.86, 404.46],
  ["Metal5", 671.34, 404.46],
  ["Metal5", 6.06, 374.22],
  ["Metal5", 66.54, 374.22],
  ["Metal5", 127.02, 374.22],
  ["Metal5", 187.5, 374.22],
  ["Metal5", 247.98, 374.22],
  ["Metal5", 308.46, 374.22],
  ["Metal5", 368.94, 374.22],
  ["Metal5", 429.42, 374.22],
  ["Metal5", 489.9, 374.22],
  ["Metal5", 550.38, 374.22],
  ["Metal5", 610.86, 374.22],
  ["Metal5", 671.34, 374.22],
  ["Metal5", 6.06, 343.98],
  ["Metal5", 66.54, 343.98],
  ["Metal5", 127.02, 343.98],
  ["Metal5", 187.5, 343.98],
  ["Metal5", 247.98, 343.98],
  ["Metal5", 308.46, 343.98],
  ["Metal5", 368.94, 343.98],
  ["Metal5", 429.42, 343.98],
  ["Metal5", 489.9, 343.98],
  ["Metal5", 550.38, 343.98],
  ["Metal5", 610.86, 343.98],
  ["Metal5", 671.34, 343.98],
  ["Metal5", 6.06, 313.74],
  ["Metal5", 66.54, 313.74],
  ["Metal5", 127.02, 313.74],
  ["Metal5", 187.5, 313.74],
  ["Metal5", 247.98, 313.74],
  ["Metal5", 308.46, 313.74],
  ["Metal5", 368.94, 313.74],
  ["Metal5", 429.42, 313.74],
  ["Metal5", 489.9, 313.74],
  ["Metal5", 550.38, 313.74],
  ["Metal5", 610.86, 313.74],
  ["Metal5", 671.34, 313.74],
  ["Metal5", 6.06, 283.5],
  ["Metal5", 66.54, 283.5],
  ["Metal5", 127.02, 283.5],
  ["Metal5", 187.5, 283.5],
  ["Metal5", 247.98, 283.5],
  ["Metal5", 308.46, 283.5],
  ["Metal5", 368.94, 283.5],
  ["Metal5", 429.42, 283.5],
  ["Metal5", 489.9, 283.5],
  ["Metal5", 550.38, 283.5],
  ["Metal5", 610.86, 283.5],
  ["Metal5", 671.34, 283.5],
  ["Metal5", 6.06, 253.26],
  ["Metal5", 66.54, 253.26],
  ["Metal5", 127.02, 253.26],
  ["Metal5", 187.5, 253.26],
  ["Metal5", 247.98, 253.26],
  ["Metal5", 308.46, 253.26],
  ["Metal5", 368.94, 253.26],
  ["Metal5", 429.42, 253.26],
  ["Metal5", 489.9, 253.26],
  ["Metal5", 550.38, 253.26],
  ["Metal5", 610.86, 253.26],
  ["Metal5", 671.34, 253.26],
  ["Metal5", 6.06, 223.02],
  ["Metal5", 66.54, 223.02],
  ["Metal5", 127.02, 223.02],
  ["Metal5", 187.5, 223.02],
  ["Metal5", 247.98, 223.02],
  ["Metal5", 308.46, 223.02],
  ["Metal5", 368.94, 223.02],
  ["Metal5", 429.42, 223.02],
  ["Metal5", 489.9, 223.02],
  ["Metal5", 550.38, 223.02],
  ["Metal5", 610.86, 223.02],
  ["Metal5", 671.34, 223.02],
  ["Metal5", 6.06, 192.78],
  ["Metal5", 66.54, 192.78],
  ["Metal5", 127.02, 192.78],
  ["Metal5", 187.5, 192.78],
  ["Metal5", 247.98, 192.78],
  ["Metal5", 308.46, 192.78],
  ["Metal5", 368.94, 192.78],
  ["Metal5", 429.42, 192.78],
  ["Metal5", 489.9, 192.78],
  ["Metal5", 550.38, 192.78],
  ["Metal5", 610.86, 192.78],
  ["Metal5", 671.34, 192.78],
  ["Metal5", 6.06, 162.54],
  ["Metal5", 66.54, 162.54],
  ["Metal5", 127.02, 162.54],
  ["Metal5", 187.5, 162.54],
  ["Metal5", 247.98, 162.54],
  ["Metal5", 308.46, 162.54],
  ["Metal5", 368.94, 162.54],
  ["Metal5", 429.42, 162.54],
  ["Metal5", 489.9, 162.54],
  ["Metal5", 550.38, 162.54],
  ["Metal5", 610.86, 162.54],
  ["Metal5", 671.34, 162.54],
  ["Metal5", 6.06, 132.3],
  ["Metal5", 66.54, 132.3],
  ["Metal5", 127.02, 132.3],
  ["Metal5", 187.5, 132.3],
  ["Metal5", 247.98, 132.3],
  ["Metal5", 308.46, 132.3],
  ["Metal5", 368.94, 132.3],
  ["Metal5", 429.42, 132.3],
  ["Metal5", 489.9, 132.3],
  ["Metal5", 550.38, 132.3],
  ["Metal5", 610.86, 132.3],
  ["Metal5", 671.34, 132.3],
  ["Metal5", 6.06, 102.06],
  ["Metal5", 66.54, 102.06],
  ["Metal5", 127.02, 102.06],
  ["Metal5", 187.5, 102.06],
  ["Metal5", 247.98, 102.06],
  ["Metal5", 308.46, 102.06],
  ["Metal5", 368.94, 102.06],
  ["Metal5", 429.42, 102.06],
  ["Metal5", 489.9, 102.06],
  ["Metal5", 550.38, 102.06],
  ["Metal5", 610.86, 102.06],
  ["Metal5", 671.34, 102.06],
  ["Metal5", 6.06, 71.82],
  ["Metal5", 66.54, 71.82],
  ["Metal5", 127.02, 71.82],
  ["Metal5", 187.5, 71.82],
  ["Metal5", 247.98, 71.82],
  ["Metal5", 308.46, 71.82],
  ["Metal5", 368.94, 71.82],
  ["Metal5", 429.42, 71.82],
  ["Metal5", 489.9, 71.82],
  ["Metal5", 550.38, 71.82],
  ["Metal5", 610.86, 71.82],
  ["Metal5", 671.34, 71.82],
  ["Metal5", 6.06, 41.58],
  ["Metal5", 66.54, 41.58],
  ["Metal5", 127.02, 41.58],
  ["Metal5", 187.5, 41.58],
  ["Metal5", 247.98, 41.58],
  ["Metal5", 308.46, 41.58],
  ["Metal5", 368.94, 41.58],
  ["Metal5", 429.42, 41.58],
  ["Metal5", 489.9, 41.58],
  ["Metal5", 550.38, 41.58],
  ["Metal5", 610.86, 41.58],
  ["Metal5", 671.34, 41.58],
  ["Metal5", 6.06, 11.34],
  ["Metal5", 66.54, 11.34],
  ["Metal5", 127.02, 11.34],
  ["Metal5", 187.5, 11.34],
  ["Metal5", 247.98, 11.34],
  ["Metal5", 308.46, 11.34],
  ["Metal5", 368.94, 11.34],
  ["Metal5", 429.42, 11.34],
  ["Metal5", 489.9, 11.34],
  ["Metal5", 550.38, 11.34],
  ["Metal5", 610.86, 11.34],
  ["Metal5", 671.34, 11.34],
]
