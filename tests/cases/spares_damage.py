import sys

import odb


def main(source, target, group):
    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    prefix = f"spare_{group}_"
    cells = [inst for inst in block.getInsts() if inst.getName().startswith(prefix)]
    nets = [net for net in block.getNets() if net.getName().startswith(prefix)]
    if not cells:
        raise LookupError(f"no cell of group {group}")

    # dont_touch cells and nets can't be disconnected or destroyed
    for item in cells + nets:
        item.setDoNotTouch(False)
    for inst in cells:
        odb.dbInst_destroy(inst)
    for net in nets:
        odb.dbNet_destroy(net)
    odb.write_db(db, target)
    print(f"spares_damage.py: {len(cells)} cells and {len(nets)} nets of group {group} removed, written to {target}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        print("usage: openroad -python -exit tests/cases/spares_damage.py SOURCE.odb DAMAGED.odb GROUP")
        sys.exit(2)
    try:
        main(*sys.argv[1:])
    except Exception as error:
        print(f"spares_damage.py: {error!r}")
        sys.exit(2)
