GDS merge
=========

The top's GDS held most kit cells two or three times over. ``flow/lib/merge_gds.py`` read the kit's three cell GDS
files and then the lane's and the filter's merged GDS into one layout, and KLayout's reader adds the shapes of a
file's cell to a cell of the same name that is already there. Every kit cell that a partition uses, and every via
that the top's DEF shares with a partition, was therefore one cell with its shapes repeated once for each file
that held it. DRC and LVS do not see an exact repeat, so sign-off passed on it.

The merge now reads each GDS file into a layout of its own and builds the output cell by cell. The top and its vias
come from the DEF, and every other cell comes from the first GDS file (in command-line order) that holds it, with
its instances pointing to the one cell of each name. Every further copy of a cell in the other files, and the
partitions' copies of the top's own vias, is compared with the one taken, shape by shape per layer and instance by
instance, and any difference stops the merge. Shapes compare as polygons, because the DEF reader makes vias of
polygons where the GDS files have boxes. The output carries no time stamps.

``scripts/checks/gds_cells.py`` (``make check-gds-LEVEL``, part of ``make checks``) reads the written file back
and compares each of its cells with every copy in the kit's and the partitions' GDS files. Cells that only the DEF
gives (the top and its own vias) have nothing to compare with and are counted apart.

Runs
----

All runs read the clean build of release 1.0 (83b5ea5) with the make rules' arguments, and wrote to a scratch
folder. The partitions were merged again with the new script first, and the top read those files.

=====================  =============  =============  =======  =======
GDS                    before (B)     after (B)      cells    cells
                                                     before   after
=====================  =============  =============  =======  =======
``fft_lane``           33,806,414     33,806,414     199      199
``paganin_filter``     28,137,398     28,137,398     182      182
``uakari_pre``         174,305,810    171,456,342    279      279
=====================  =============  =============  =======  =======

The partitions' files are byte-identical to the old ones, since a partition reads only the kit's files, whose cell
names differ by threshold voltage. A second merge of the top gave a byte-identical file. The top's merge took 16 s
and 1.1 GB.

Of the top's 249 kit cells, 151 held their shapes three times (used in both partitions), 50 twice and 48 once
(used only at the top). Their shapes add up to 75,894 before and 32,506 after. The vias shared with both
partitions held three copies too.

=============================  ======  =====
Cell                           before  after
=============================  ======  =====
``INVx1_ASAP7_75t_SL``         156     52
``TAPCELL_ASAP7_75t_R``        99      33
``FILLER_ASAP7_75t_R``         87      29
``AND5x1_ASAP7_75t_SL``        306     102
``OR3x2_ASAP7_75t_R`` (filter  178     89
only)
``VIA_VIA45_1_2_58_58``        12      4
``fft_lane``                   200940  200940
``uakari_pre``                 370851  370851
=============================  ======  =====

Some kit cells repeat a shape within the kit's own file (297 such shapes in the R library, 342 in L and in SL).
Those repeats are the kit's and stay, and the check finds these cells equal to the kit's.

Checks
------

On the new files::

  CHECK gds_cells PASS 279 cells: 269 compared with every source copy, 9 from the DEF, 1 empty as allowed, 0 faults
  CHECK gds_cells PASS 199 cells: 185 compared with every source copy, 13 from the DEF, 1 empty as allowed, 0 faults
  CHECK gds_cells PASS 182 cells: 167 compared with every source copy, 14 from the DEF, 1 empty as allowed, 0 faults

On a copy of the new top with one M1 box added to ``INVx1_ASAP7_75t_SL``::

  INVx1_ASAP7_75t_SL differs from gds/asap7sc7p5t_28_SL_220121a.gds: 19/0 5 shapes against 4
  INVx1_ASAP7_75t_SL differs from fft_lane/final.gds: 19/0 5 shapes against 4
  INVx1_ASAP7_75t_SL differs from paganin_filter/final.gds: 19/0 5 shapes against 4
  CHECK gds_cells FAIL 279 cells: 269 compared with every source copy, 9 from the DEF, 1 empty as allowed, 3 faults
  (first: INVx1_ASAP7_75t_SL differs from gds/asap7sc7p5t_28_SL_220121a.gds)

On the old top it failed with 571 faults, and with a missing file it failed as ``cannot run``. The merge itself,
given a copy of the lane's GDS with the same box added, stopped without writing a file::

  merge_gds: INVx1_ASAP7_75t_SL in .../fft_lane_extra_shape.gds differs from the copy taken from
  .../asap7sc7p5t_28_SL_220121a.gds: 19/0 4 against 5
  merge_gds: 1 faults, no GDS written

Nothing lost
------------

The old and the new top were compared flattened on each of their 42 layers, as KLayout's hierarchical regions: the
XOR of the two, which merges the polygons of each side, was empty on every layer. The same comparison finds 3,216
polygons on M1 (19/0) between the new top and the copy with the added box, one for each placed
``INVx1_ASAP7_75t_SL``. Regions leave out texts, so each cell of the new top was also compared with the old cell
of the same name: the old cell's shapes and texts as a set equal the new cell's, and the instances are the same,
for all 279 cells. A flattened comparison of texts ran to the end on two layers only (1,587,341 equal texts on
1/251).

Sign-off's DRC and LVS were not run on the new file.
