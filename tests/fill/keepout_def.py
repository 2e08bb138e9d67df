#!/usr/bin/env python3
"""A routed DEF with fill in each keep-out, its block's LEF, its final DEF and the fill that must stay."""
import argparse
import collections
import pathlib

# Run with band 2 um, clock space 2 um, clock cover 1 um, TopMetal2 dropped, and signal
# nets routed longer than 40 um kept 1.5 um off on their own layer.
# Long signal net: Metal3 (10, 90) to (60, 90), 50 um; the signal net d is 30 um long.
# Block turned E at (60, 20) um covers (60, 20) to (70, 40) um.
# Clock wire: Metal2 (10, 50) to (40, 50), Via2_YX at both ends, Metal3 (40, 50) to (40, 80),
# Metal3 patch (40, 46.5) to (40, 50).
# Entry: layer, rectangles, OPC, fate of each rectangle
FILLS = [
    ("Metal1", [(500, 10000, 2500, 12000)], False, ["die edge"]),
    ("Metal4", [(50000, 98500, 52000, 99500)], False, ["die edge"]),
    ("Metal2", [(2000, 10000, 4000, 12000)], False, ["kept"]),
    ("Metal3", [(70500, 30000, 72500, 32000)], False, ["block edge"]),
    ("Metal1", [(64000, 41000, 66000, 43000)], False, ["block edge"]),
    # beyond the band of the turned block, inside that of an unturned one
    ("Metal2", [(73000, 24000, 75000, 26000)], False, ["kept"]),
    # Metal5 is not in the block's OBS
    ("Metal5", [(64000, 42000, 66000, 44000)], False, ["kept"]),
    ("Metal2", [(20000, 52000, 22000, 54000)], False, ["clock"]),
    ("Metal2", [(20000, 53000, 22000, 55000)], False, ["kept"]),
    # cover: within 1 um of the Metal2 clock wire, on the layers above and below
    ("Metal3", [(20000, 51000, 22000, 53000)], False, ["clock"]),
    ("Metal1", [(20000, 52000, 22000, 54000)], False, ["kept"]),
    ("Metal3", [(42000, 60000, 44000, 62000)], False, ["clock"]),
    ("Metal3", [(43000, 60000, 45000, 62000)], False, ["kept"]),
    ("Metal4", [(41000, 70000, 43000, 72000)], False, ["clock"]),
    # near the Metal3 patch, and the Metal3 of the lone via at (10, 50)
    ("Metal3", [(38000, 46500, 40000, 47000)], False, ["clock"]),
    ("Metal3", [(11000, 52000, 13000, 52400)], False, ["clock"]),
    ("Metal3", [(11000, 53000, 13000, 55000)], False, ["kept"]),
    # next to a short signal net
    ("Metal2", [(30000, 70600, 32000, 72600)], False, ["kept"]),
    # next to the long signal net on its layer, within 1.5 um and beyond; below it
    ("Metal3", [(20000, 91200, 22000, 93200)], False, ["clock"]),
    ("Metal3", [(24000, 91700, 26000, 93700)], False, ["kept"]),
    ("Metal2", [(30000, 89000, 32000, 91000)], False, ["kept"]),
    ("TopMetal2", [(50000, 50000, 54000, 54000)], False, ["layer"]),
    ("Metal5", [(10000, 80000, 12000, 82000), (14000, 80000, 16000, 82000)], False, ["kept", "kept"]),
    ("Metal4", [(80000, 80000, 82000, 82000)], True, ["kept"]),
    ("TopMetal1", [(30000, 30000, 34000, 34000)], False, ["kept"]),
]
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]

LEF = """VERSION 5.8 ;
MACRO keepout_block
  CLASS BLOCK ;
  ORIGIN 0 0 ;
  SIZE 20 BY 10 ;
  PIN D
    DIRECTION INPUT ;
    PORT
      LAYER Metal2 ;
        RECT 0 4.9 0.2 5.1 ;
    END
  END D
  OBS
    LAYER Metal1 ;
      RECT 0 0 20 10 ;
    LAYER Metal2 ;
      RECT 0.5 0 20 10 ;
    LAYER Metal3 ;
      RECT 0 0 20 10 ;
    LAYER Metal4 ;
      RECT 0 0 20 10 ;
  END
END keepout_block
END LIBRARY
"""

HEAD = """VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN keepout_top ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 100000 100000 ) ;
COMPONENTS 2 ;
    - u_block keepout_block + FIXED ( 60000 20000 ) E ;
    - u_flop sg13g2_dfrbpq_1 + PLACED ( 20000 40000 ) N ;
END COMPONENTS
PINS 1 ;
    - clk + NET clk + DIRECTION INPUT + USE CLOCK
      + PORT
        + LAYER Metal2 ( -100 0 ) ( 100 200 )
        + PLACED ( 10000 0 ) N ;
END PINS
NETS 3 ;
    - clk ( PIN clk ) ( u_flop CLK ) + USE CLOCK
      + ROUTED Metal2 ( 10000 50000 ) ( 40000 * )
      NEW Metal3 ( 40000 50000 ) ( * 80000 )
      NEW Metal3 ( 40000 50000 ) RECT ( -100 -3500 100 0 )
      NEW Metal2 ( 40000 50000 ) Via2_YX
      NEW Metal2 ( 10000 50000 ) Via2_YX ;
    - d ( u_block D ) ( u_flop D ) + USE SIGNAL
      + ROUTED Metal2 ( 20000 70000 ) ( 50000 * ) ;
    - long ( u_flop Q ) + USE SIGNAL
      + ROUTED Metal3 ( 10000 90000 ) ( 60000 * ) ;
END NETS
"""

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, type=pathlib.Path)
args = parser.parse_args()

entries, kept = [], []
counts = {layer: collections.Counter() for layer in LAYERS}
for layer, rects, opc, fates in FILLS:
    shapes = " ".join(f"RECT ( {x0} {y0} ) ( {x1} {y1} )" for x0, y0, x1, y1 in rects)
    entries.append(f"    - LAYER {layer}{' + OPC' if opc else ''} {shapes} ;\n")
    for (x0, y0, x1, y1), fate in zip(rects, fates):
        counts[layer]["drawn"] += 1
        counts[layer][fate] += 1
        if fate == "kept":
            counts[layer]["area"] += (x1 - x0) * (y1 - y0) / 1e6
            kept.append(f"    - LAYER {layer}{' + OPC' if opc else ''} RECT ( {x0} {y0} ) ( {x1} {y1} ) ;\n")

fills = f"FILLS {len(entries)} ;\n" + "".join(entries) + "END FILLS\n"
(args.out / "keepout_block.lef").write_text(LEF)
(args.out / "routed.def").write_text("# written by the router\n" + HEAD + fills + "END DESIGN\n")
(args.out / "final.def").write_text("# written at the final stage\n" + HEAD + "END DESIGN\n")
(args.out / "kept.txt").write_text("".join(sorted(kept)))
with open(args.out / "report.txt", "w") as handle:
    handle.write("layer\tdrawn\tlayer_dropped\tdie_edge\tblock_edge\tclock_or_long_net\tkept\tkept_area_um2\n")
    for layer in LAYERS:
        c = counts[layer]
        handle.write(f"{layer}\t{c['drawn']}\t{c['layer']}\t{c['die edge']}\t{c['block edge']}\t{c['clock']}"
                     f"\t{c['kept']}\t{c['area']:.0f}\n")
print(f"keepout_def: {sum(len(r) for _, r, _, _ in FILLS)} fill shapes in {len(entries)} entries, {len(kept)} to keep")
