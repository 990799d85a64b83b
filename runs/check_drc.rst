OpenROAD's own DRC on the routed block
======================================

Every routed database since sign-off 5 gave a few hundred violations of five types when ``drt::check_drc`` was
run on it afresh, although detailed route counted none in its last iteration and the sign-off command's DRC deck
passed. This probe finds what they are. It read sign-off 6's databases (fresh clone of 301f93c): the final
database after fill and the detailed route stage's database. The scripts are in ``runs/check_drc/``; they are not
part of ``make`` and judge nothing.

How it was run
--------------

One ``check_drc`` call over the whole die passed 18 GB of memory within two minutes at three threads and was
stopped. ``check_tiles.tcl`` runs it on a 4 x 4 grid of tiles instead (8.1 GB at most), after dropping the route
guides, which the check does not read; ``parse.py`` removes markers that two tiles report alike and counts the
rest. The tiling is why these counts (279 on the final database, 280 on the detailed route one) are not the 284 and
288 of the earlier whole-die runs.

Final database, markers by type and layer:

.. list-table::
   :header-rows: 1

   * - Type
     - M2
     - M3
     - M4
     - Total
   * - Lef58EolKeepOut
     - 22
     - 139
     - 12
     - 173
   * - Metal Spacing
     - 7
     - 35
     - 1
     - 43
   * - Corner Spacing
     - 14
     - 19
     - 3
     - 36
   * - Lef58SpacingEndOfLine
     - 2
     - 15
     - 3
     - 20
   * - Min Width
     - 0
     - 7
     - 0
     - 7

The detailed route database has the same 279 and one more corner spacing on M3, so the ECO did not make them.

What they are
-------------

- They name signal nets only, 130 nets at 107 sites; about four in five name one net alone, against itself. None
  names a supply net, a macro pin or obstruction, or a cell pin. None lies at the die edge or over the table SRAMs.
- 246 of the 279 lie within 60 nm of straight lines at x = 17.955 + 23.94k um and y = 17.955 + 35.91k um, which are
  multiples of 42 and 63 gcells (0.570 um): the edges of the check's own work tiles. The 38 on the line x = 17.955
  um stand 0.155 um east of the staging SRAMs' edge, on their read data nets.
- Laying the gcell grid anew at 0.600 um gave 217 markers, at 0.540 um 146, and no marker appeared in all three
  runs; 14 of the 279 came back in one other run, at four sites.
- In the GDS (KLayout), each site that was opened has continuous metal. On ``u_staging.rd[185]`` at (17.937,
  156.126) on M3, the spacing, end-of-line and keep-out markers sit on the 2 nm gap between the M3 enclosures of a
  VIA23 and a VIA34, which the net's own 33 nm wire covers; the merged shape is one 18 nm wide rectangle. net5047
  on M4, one of the four sites that came back, is the same case between three VIA34s. The minimum width marker on
  ``_020933_`` at (106.344, 105.736) is an 18 x 9 nm patch judged alone, whose merged shape with the via enclosure
  it touches is 18 nm wide. A corner spacing marker between net5631 and ``u_staging.rd[204]`` is an edge spacing
  of 18 nm, which the rule allows.
- The sign-off command's DRC deck, run on a flat clip of M1 to M5 and V1 to V4, 1.5 um about each of the 627
  markers of the three runs (166 sites, ``clip.py``), reports no M2, M3 or M4 width, spacing, end-of-line or
  corner rule there. It reports only rules of the stock block's classes (M4.S.5, M1.S.2, M1.S.6, V1.S.4), which
  the sign-off command allows.

So the check, split into tiles, takes a wire or patch of a net as missing where a tile boundary cuts it and then
marks the gap or line end that results. The OpenROAD maintainers describe ``check_drc`` as an engine to drive the
router and no more (OpenROAD pull request 2049), and describe work tiles that disagree over who owns the shapes and
markers on their boundary (OpenROAD issue 1577).

Verdict
-------

None of the five types is a rule violation of the kit: routing, the power grid and fill need no change. A raw count
from ``check_drc`` is no gate for this block; one would need a second run on a shifted grid, keeping only markers
that stay, or the deck at the marker sites as above. The sign-off command's DRC deck stays the rule check; the part
of the die that it covers is listed in the README.
