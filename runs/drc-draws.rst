drc-draws: the sign-off deck on more windows of the release layout
===================================================================

The sign-off drc check runs the flow's KLayout deck on 61 of the die's 304 windows, a
fifth drawn at random, so every sign-off run so far has left about four fifths of the die
unchecked by the deck. The ECO stage's V1 corner search covers the whole die for that
one rule only. This run drew more windows on the same layout.

What ran
--------

In the clone of run release-g (commit 85440fe), whose ECO database equals release-f's in
bytes and whose GDS (``7_eco.gds``, SHA-256 046af4b95d244b73) differs from release-f's
only in its two date records, the drc check alone was run with 23 further draws, seeds 2
to 24, from 13:07 to 15:50 UTC on 2026-12-23::

    signoff run signoff/crimper_bpp.toml --only drc --seed N -j 7 --out build/signoff/drc-seedN

Seeds 2 to 8 ran one at a time at ``-j 6``, seeds 9 to 24 two at a time at ``-j 7``,
and nothing else ran beside them but the whole-die trial below. Each run printed
``SIGNOFF PARTIAL`` by design, since ``--only`` leaves the other checks out.

What it gave
------------

Every draw passed: ``PASS drc 3 of 3 items passed``, 0 markers in a rule beyond a stock
block's, and 0 wires, vias, pins or cells missing between the GDS and the database.

.. list-table::
   :header-rows: 1

   * - draw
     - windows
     - violations
     - stock markers
     - stock rules met
     - time (s)
   * - default (release-g's sign-off run)
     - 61
     - 0
     - 41,132
     - 17
     - 816 (``-j 8``, beside the other checks)
   * - seeds 2 to 24
     - 61 each
     - 0 each
     - 37,092 to 40,862
     - 15 to 18
     - 364 to 464 each

Across all 24 draws the stock markers fall in 19 rules, the V7.M8, V4.M5, V6.M7, V2.M3
and V5.M6 enclosure rules (``*.AUX.2``), M1.S.2, LIG.S.4-5, V1.S.4, M4.S.5, V0.S.1,
M1.S.6, LIG.LISD.S.7, M4.S.3, GATE.S.1, M5.S.5, GATE.ACTIVE.S.4, M4.S.4, LIG.SDT.S.8
and M1.S.4-5, which the check does not judge.

Which windows were checked
--------------------------

The check does not name its windows, so each window's place was read from its GDS: the
centre of the bounding box of its V0 cuts (M4 where it has none), on the die split into
19 x 16 windows. Every draw then maps to 61 distinct windows, as it should. The script,
run with KLayout's Python (``$PYTHON_EXE drc_windows.py full drc-seed2 ... drc-seed24``
in ``build/signoff``)::

    import glob, sys, collections
    import klayout.db as db
    seen = collections.defaultdict(set)
    for folder in sys.argv[1:]:
        for path in sorted(glob.glob(folder + "/drc/window*.gds")):
            layout = db.Layout()
            layout.read(path)
            top = layout.top_cell()
            box = None
            for layer in (18, 40):
                index = layout.find_layer(layer, 0)
                if index is None:
                    continue
                region = db.Region(top.begin_shapes_rec(index))
                if not region.is_empty():
                    box = region.bbox().to_dtype(layout.dbu)
                    break
            if box is None:
                raise SystemExit(f"{path}: no V0 or M4 shape")
            column = int(box.center().x // (186.948 / 19))
            row = int(box.center().y // (155.790 / 16))
            seen[(column, row)].add(folder)
        print(folder, "windows so far:", len(seen))
    for row in reversed(range(16)):
        print("".join("#" if (column, row) in seen else "." for column in range(19)), row)

The 24 draws together reached 258 of the 304 windows: 61 after the default draw, 107
after seed 2, 151 after seed 4, 199 after seed 8, 241 after seed 14, 256 after seed 22
and 258 after seed 24. The map, north at the top, west on the left (``#`` checked)::

    ......#########..#. 15
    .#.#..############# 14
    ################### 13
    ################### 12
    ################### 11
    ################### 10
    ################### 9
    ################### 8
    ##################. 7
    ################### 6
    ################### 5
    ##########.######## 4
    ...#.####.#.#.##### 3
    .#..###...###.##### 2
    .#.####.#...#.##### 1
    .#..#..##.#.#..###. 0

Of the 46 windows that no draw reached, 30 overlap the memory row (x up to 137.7 um, y up
to 44.2 um), 13 lie in the two northmost rows of windows, the six westmost of row 15
holding only filler and tap cells, and three lie on the east and south edges. The last
ten draws added 17 windows, so the draw does not reach every window with equal chance,
and further seeds would add little. Why the draw passes over these windows was not
looked into. They stay unchecked by the sign-off deck.

Whole-die runs of the flow's deck
---------------------------------

The flow's own deck (``platforms/asap7/drc/asap7.lydrc``) was also run on the whole GDS
with KLayout, from run-time copies outside the repository. It is the deck from which the
sign-off check works, but the sign-off check's own copy of it was not compared with it.

.. list-table::
   :header-rows: 1

   * - deck
     - mode
     - time (UTC)
     - outcome
   * - every rule
     - hierarchical, 8 threads
     - 13:06 to 14:39
     - stopped in the latch-up rule ACTIVE.LUP.1, which sizes every device's active
       area by 30 um over the flat die, at 33.8 GB resident
   * - without ACTIVE.LUP.1
     - hierarchical, 8 threads
     - 15:41 to 16:40
     - stopped in the LIG rules, under half of the deck done, at 4.7 GB
   * - metal and via rules only (V0 to V9, M1 to M9)
     - hierarchical, 8 threads
     - 16:24 to 16:40
     - stopped in the V0 rules, to make room for the tiled runs
   * - without ACTIVE.LUP.1
     - flat, tiles of 20 um with 1 um borders, 12 threads
     - 16:42 to 17:16
     - stopped after more than 20 minutes in GATE.AUX.2, which sizes every gate by 1 mm
       upwards
   * - metal and via rules only
     - flat, tiles of 20 um with 1 um borders, 12 threads
     - 17:16 to 17:36
     - finished, 20 min 7 s, 5.9 GB peak, exit status 0

The finished run covers the whole die for the V0 to V9 and M1 to M9 rules, where the
router's wires and vias lie. It gave 180,193 markers in 14 rules, every one of them a
rule that the sign-off check counts as stock in its draws above:

.. list-table::
   :header-rows: 1

   * - rule
     - markers
   * - V7.M8.AUX.2
     - 69,972
   * - V4.M5.AUX.2
     - 44,662
   * - V6.M7.AUX.2
     - 26,656
   * - V2.M3.AUX.2
     - 16,704
   * - M1.S.2 (written by the deck under a blank name)
     - 10,801
   * - V5.M6.AUX.2
     - 6,574
   * - V1.S.4
     - 2,040
   * - M4.S.5
     - 1,690
   * - V0.S.1
     - 677
   * - M1.S.6
     - 277
   * - M4.S.3
     - 67
   * - M5.S.5
     - 46
   * - M4.S.4
     - 25
   * - M1.S.4-5
     - 2

A marker on a tile border can be counted twice in tiled mode, so the counts are upper
bounds. The run's settings were the deck's, with ``tiles(20.um)`` in place of 1 mm,
``deep`` removed, ``threads(12)``, and the sections from WELL to LIG (front-end rules)
left out.

What stays unchecked
--------------------

The front-end rules (well, fin, gate, active, gate cut, select, SDT, LISD and LIG) were
checked only in the 258 drawn windows. These layers come from the kit's cell layouts and
their abutment in legal rows, with no routing on them. The 46 windows that no draw
reached were checked for their metal and via rules by the whole-die run, and not for the
front-end rules. None of these runs is a sign-off; the verdict stays that of the
sign-off check on its draws.
