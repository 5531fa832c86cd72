#!/usr/bin/env python3
# ============================================================================
# tunnels.py : TEIDs that share both buckets of one stash entry
# ============================================================================

import pathlib
import random
import sys

root = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(root / "model"))
from gfr_model import TeidTable, bucket_of  # noqa: E402

MODIFY_MISSES = 48


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: tunnels.py OUTPUT.mem")
    chooser = random.Random(2152)

    # S and six residents with both buckets in common fill those buckets
    stash_teid = 0x5A5A0001
    bucket0, _ = bucket_of(stash_teid, 0)
    bucket1, _ = bucket_of(stash_teid, 1)
    residents = []
    while len(residents) < 6:
        teid = TeidTable.teid_of(0, bucket0, chooser.getrandbits(24))
        if bucket_of(teid, 1)[0] == bucket1 and teid not in residents and teid != stash_teid:
            residents.append(teid)

    # Tunnels and misses that stay clear of those buckets
    def apart():
        while True:
            teid = chooser.getrandbits(32)
            if bucket_of(teid, 0)[0] not in (bucket0, bucket1) and bucket_of(teid, 1)[0] not in (bucket0, bucket1):
                return teid

    extra = apart()
    misses = [apart() for _ in range(MODIFY_MISSES)]

    # The reference model must put S in the stash, and move it home once the
    # first resident is deleted.
    table = TeidTable()
    for index, teid in enumerate(residents):
        assert table.create(teid, index + 1) == "CREATE_OK"
    assert table.create(stash_teid, 7) == "CREATE_OK"
    assert table.stash_count() == 1, "S did not go to the stash"
    table.relocate()
    assert table.stash_count() == 1, "S moved with every bucket full"
    table.delete(residents[0])
    table.relocate()
    assert table.stash_count() == 0, "S stayed in the stash after the delete"

    lines = [f"{teid:08x}" for teid in [stash_teid] + residents + [extra] + misses]
    pathlib.Path(sys.argv[1]).write_text("\n".join(lines) + "\n")
    print(f"tunnels.py: buckets {bucket0:02x} and {bucket1:02x}, {len(lines)} TEIDs in {sys.argv[1]}")


if __name__ == "__main__":
    main()
