#!/usr/bin/env python3

import argparse
import os
import sys

import klayout.db as db

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from gds_base_compare import CompareError, read_layer_map, read_layout  # noqa: E402

# A cell moved along its row draws these layers at new places, whatever its
# neighbours are. Wells and implants can merge with a neighbour and stay
# the same, so they are not expected.
DEVICE_LAYERS = ("Activ.drawing", "GatPoly.drawing", "Cont.drawing")

# Spares are logic cells, so these are passed over when a standard cell
# stands in for a spare.
PHYSICAL_CELLS = ("sg13g2_fill_", "sg13g2_decap_", "sg13g2_antenna")

METAL_FILL = "Metal1.filler"
VIA_CELLS = "VIA_"

INSTANCE_NAME_PROPERTY = 1


def instance_name(instance):
    return str(instance.property(INSTANCE_NAME_PROPERTY) or "")


def pick_instance(top, prefix, device_indexes):
    candidates = [instance for instance in top.each_inst() if instance_name(instance).startswith(prefix)]
    if candidates:
        return min(candidates, key=instance_name), False

    # No spares, so take a logic cell
    candidates = [instance for instance in top.each_inst()
                  if instance.cell.name.startswith("sg13g2_")
                  and not instance.cell.name.startswith(PHYSICAL_CELLS)
                  and all(not instance.cell.shapes(index).is_empty() for index in device_indexes.values())]
    if not candidates:
        raise CompareError("no spare and no logic cell under the top cell")
    return min(candidates, key=instance_name), True


def move_spare(layout, top, numbers, args):
    device_indexes = {name: layout.layer(*numbers[name]) for name in DEVICE_LAYERS}
    instance, standard_cell = pick_instance(top, args.prefix, device_indexes)
    if standard_cell:
        print(f"gds_spare_moved: no instance named {args.prefix}*, moving a standard cell instead")

    before = instance.dcplx_trans
    instance.transform(db.DCplxTrans(args.step, 0))
    after = instance.dcplx_trans
    print(f"gds_spare_moved: moved {instance_name(instance)} ({instance.cell.name}) "
          f"from {before.disp.x:.3f},{before.disp.y:.3f} to {after.disp.x:.3f},{after.disp.y:.3f}")

    expected = [name for name, index in device_indexes.items() if not instance.cell.shapes(index).is_empty()]
    print(f"gds_spare_moved: expect {' '.join(expected + ['instances'])}")


# A change above the base layers, which the compare must let through: the
# top cell's Metal1 fill and one via of the router are removed.
def change_metal(layout, top, numbers):
    fill = top.shapes(layout.layer(*numbers[METAL_FILL]))
    removed = fill.size()
    fill.clear()

    via = next((instance for instance in top.each_inst() if instance.cell.name.startswith(VIA_CELLS)), None)
    if via is None:
        raise CompareError(f"no {VIA_CELLS}* instance under the top cell")
    position = via.dcplx_trans.disp
    print(f"gds_spare_moved: removed {removed} {METAL_FILL} shapes and the via {via.cell.name} "
          f"at {position.x:.3f},{position.y:.3f}")
    via.delete()
    print("gds_spare_moved: expect PASS")


def main():
    parser = argparse.ArgumentParser(description="move one spare cell of a GDS by one site")
    parser.add_argument("gds")
    parser.add_argument("out")
    parser.add_argument("--top", default="pce_top")
    parser.add_argument("--prefix", default="spare_")
    parser.add_argument("--step", type=float, default=0.48, help="um in x, one site")
    parser.add_argument("--metal", action="store_true", help="change metal only instead")
    parser.add_argument("--kit", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2"))
    args = parser.parse_args()

    try:
        _, kit_layers = read_layer_map(args.kit)
        layout, top = read_layout(args.gds, args.top)
        numbers = {name: pair for pair, name in kit_layers.items()}
        if args.metal:
            change_metal(layout, top, numbers)
        else:
            move_spare(layout, top, numbers, args)
    except CompareError as error:
        print(f"gds_spare_moved: ERROR: {error}")
        return 1

    layout.write(args.out)
    print(f"gds_spare_moved: wrote {args.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
