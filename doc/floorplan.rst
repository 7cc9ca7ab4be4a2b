Floorplan
=========

Each solver partition is placed in a band of tile rows around one
multiplier row and one EBR row, so that its lanes, coefficient memories and
write-back stay inside a strip that spans the die from left to right.
Partition A takes multiplier row 10 and EBR row 22, partition B takes
multiplier row 34 and EBR row 46, and the machine unit and analog output take
multiplier row 58. Gate capture and the encoder sit in a strip at the left
edge beside banks 7 and 6, the MAC at the top next to bank 0, the DAC
serializers next to bank 1 and the SDRAM controller at the right edge between
banks 2 and 3. The remaining units (register bridge, capture, flash
controller, event log, scheduler, system registers, register bus and resets)
have no region and go wherever the placer puts them.

The regions are applied by ``flow/floorplan.py``, which nextpnr runs before
placement (``--pre-place``). It reads a region table, assigns the packed
cells to regions by hierarchical name prefix, checks each region and refuses
the run when a check fails. ``flow/floorplan.tsv`` holds the bands derived
below. The partitions of the current netlist do not fit these bands, so for
now the flow uses ``flow/floorplan_halves.tsv`` (see `Column halves`_).

Device
------

Coordinates are those of nextpnr and the Trellis database: column ``x`` from
0 to 126 and row ``y`` from 0 at the top to 95 at the bottom. The rows below
were read from the Trellis tile grid of the LFE5U-85F and from the bel
locations that nextpnr reports for the same device, which agree.

.. list-table::
   :header-rows: 1

   * - Rows
     - Contents
   * - 10, 34, 58
     - 52 ``MULT18X18D`` (columns 4 to 119) and 26 ``ALU54B`` each
   * - 22, 46, 70, 82
     - 52 ``DP16KD`` each, in columns 4 to 120
   * - 2 to 93, except the seven rows above
     - 85 logic rows of 123 ``PLC2`` tiles (columns 2 to 124), each tile
       with 8 LUTs, 8 flip-flops and one LUT RAM write port
   * - 0, 1, 94, 95 and columns 0, 1, 125, 126
     - I/O, PLLs and configuration, with no logic site

A logic row therefore holds 984 LUT sites, and the device 83,640.

The banks of the CABGA381 package are taken from ``iodb.json`` of the
Trellis database.

.. list-table::
   :header-rows: 1

   * - Bank
     - Side
     - Pads
     - Signals of this image
   * - 0
     - top
     - row 0, columns 4 to 65
     - RGMII transmit in columns 11 to 20, receive in columns 60 to 65
   * - 1
     - top
     - row 0, columns 69 to 121
     - DAC data, SCLK and nSYNC in columns 76 to 112, oscillator at 121
   * - 2
     - right
     - column 126, rows 11 to 44
     - SDRAM DQ in rows 11 to 20, DQM in row 29, clock in row 41
   * - 3
     - right
     - column 126, rows 47 to 92
     - SDRAM address, bank and CKE in rows 47 to 56, command in rows 77 to 83
   * - 6
     - left
     - column 0, rows 47 to 92
     - encoder and trip outputs in rows 47 to 50
   * - 7
     - left
     - column 0, rows 11 to 44
     - the 32 gate inputs
   * - 8
     - bottom
     - row 95, columns 4 to 18
     - flash

Band sizes
----------

A band must hold its partition at no more than 70% of its LUT sites. A
partition is sized to about 14,000 packed cells, so a band needs about
20,000 LUT sites, which is 20 logic rows of the full width. The other
regions are held to 85%, which leaves at least a sixth of each unit's
measured size in spare sites. Hard blocks (EBR and
multipliers) only need to fit.

The measured sizes are the packed cell counts of the netlist synthesized from
commit 4f8b0d7, packed by nextpnr 0.11.1 (``make floorplan``). Carry cells
that nextpnr adds are counted with the unit whose carry chain they extend.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - LUTs
     - Flip-flops
     - LUT RAM
     - EBR
     - Multipliers
   * - ``partition_a``
     - ``u_core.u_partition_a``
     - 21,367
     - 13,381
     - 0
     - 28
     - 48
   * - ``partition_b``
     - ``u_core.u_partition_b``
     - 21,390
     - 13,453
     - 0
     - 28
     - 48
   * - ``gate``
     - ``u_core.u_gate``, ``u_core.u_encoder``
     - 8,321
     - 5,345
     - 192
     - 0
     - 0
   * - ``machine``
     - ``u_core.u_machine``, ``u_core.u_analog`` without its serializers
     - 4,844
     - 2,959
     - 0
     - 0
     - 8
   * - ``mac``
     - ``u_core.u_mac``
     - 3,110
     - 3,154
     - 0
     - 3
     - 0
   * - ``dac``
     - ``u_core.u_analog.g_channel`` (the 16 serializers)
     - 496
     - 256
     - 0
     - 0
     - 0
   * - ``sdram``
     - ``u_core.u_sdram``
     - 204
     - 120
     - 0
     - 0
     - 0
   * - no region
     - the rest
     - 5,359
     -
     -
     -
     -

The whole image packs into 65,091 LUTs, 77.8% of the device.

The bands of ``flow/floorplan.tsv`` follow from these rows and counts. The
left strip, the MAC and the DAC serializers are cut out of the bands first,
and the hard-block rows are given to the band whose unit uses them.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles
     - LUT sites
     - Fill
   * - ``partition_a``
     - rows 11 to 33 from column 30, row 9 across the die, rows 2 to 8 right
       of the MAC except the DAC, multiplier row 10, EBR row 22 without
       columns 54 to 66
     - 20,120
     - 14,000 planned, 69.6%
   * - ``partition_b``
     - rows 35 to 57 from column 30 without the SDRAM corner, rows 59 to 62
       across the die, multiplier row 34, EBR row 46
     - 20,368
     - 14,000 planned, 68.7%
   * - ``gate``
     - columns 2 to 29, the 44 logic rows from 11 to 57
     - 9,856
     - 84.4%
   * - ``machine``
     - rows 63 to 69 across the die, multiplier row 58, EBR row 70
     - 6,888
     - 70.3%
   * - ``mac``
     - columns 2 to 68, rows 2 to 8, and EBR row 22 in columns 54 to 66
     - 3,752
     - 82.9% (flip-flops 84.1%)
   * - ``dac``
     - columns 72 to 116, rows 2 and 3
     - 720
     - 68.9%
   * - ``sdram``
     - columns 119 to 124, rows 40 to 45
     - 288
     - 70.8%

The gate strip is 28 columns wide because gate capture and the encoder pack
into 8,321 LUTs against the 5,000 planned for gate capture, and each band
loses those columns over its rows. Partition A gets the top rows that the MAC
and DAC leave free to make up for it, and partition B the four rows under
multiplier row 58. The machine unit's multipliers therefore sit four logic
rows above the rest of its region. The 12-input build has not been packed, so
its fill is not known.

Bands for the current netlist
-----------------------------

The partitions of commit 4f8b0d7 packed into 21,367 and 21,390 LUTs, 106%
and 105% of their bands, and ``flow/floorplan.tsv`` refuses them. Those of
commit f6d27f5 pack into 17,069 and 17,077 LUTs (``make floorplan`` in the
run of *Floorplan attempt 6*), 84.8% of partition A's band (20,120 sites)
and 83.8% of partition B's (20,368), which the table still refuses at its
70% limit. Until both partitions
pack to their target, ``flow/floorplan_wide.tsv`` splits the die between the
two partitions and leaves every other unit free.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles
     - LUT sites
     - Fill
   * - ``partition_a``
     - rows 2 to 45 across the die, with multiplier rows 10 and 34 and EBR
       row 22
     - 40,344
     - 53.0%
   * - ``partition_b``
     - rows 46 to 93 across the die, with multiplier row 58 and EBR rows 46,
       70 and 82
     - 43,296
     - 49.4%

The limit of this table is 80%. It departs from the bands above in three
ways: partition B uses multiplier row 58, the machine unit and analog output
have no multiplier row of their own, and the edge regions are left out. The
table was made for the netlist of commit 468c363, whose partitions packed
into 30,503 and 30,345 LUTs (75.6% and 70.1% of these regions) in an image
of 83,279 LUTs. A first version kept the edge regions of
``flow/floorplan.tsv`` and gave those partitions what was left at a limit of
97%. nextpnr could not legalize it, while the same netlist without regions
was legalized (run record *Floorplan attempt 1*). With the smaller
partitions of commit 4f8b0d7 the edge regions could come back, which has not
been tried.

Column halves
-------------

In the wide bands partition B had multiplier row 58 as its only multiplier
row, and the placer filled all 52 of its sites (48 for the partition and 4
for the machine unit). Neither router converged on that placement. The
table the flow now uses, ``flow/floorplan_halves.tsv``, splits the die by
columns instead, so that each partition holds half of every multiplier and
EBR row.

.. list-table::
   :header-rows: 1

   * - Region
     - Tiles
     - LUT sites
     - Multiplier sites
     - EBR sites
   * - ``partition_a``
     - columns 2 to 61, rows 2 to 93
     - 40,800
     - 78
     - 104
   * - ``partition_b``
     - columns 62 to 124, rows 2 to 93
     - 42,840
     - 78
     - 104

With the partitions of commit f6d27f5 the halves are filled to 41.8% and
39.9% of their LUT sites, 33.6% and 32.0% of their flip-flops and 61.5% of
their multiplier sites (run of *Floorplan attempt 6*). The limit is 80%. The
edge units are left free. The first runs with this table routed on every
seed with router1 (run record *Floorplan attempt 4*). A few flip-flops
that sample the other partition's outputs are packed into a slice with a
LUT of that partition and end one or two columns across the boundary.

Checks
------

``make floorplan`` runs the script with ``--run`` and ``FLOORPLAN_PACK=1``.
nextpnr packs the synthesized netlist, the script checks the table in
``FLOORPLAN_TABLE`` against the packed cells and writes the fill of every
region to ``build/flow/pnr/floorplan.txt``. This takes about 30 s. The
seeds of ``make pnr`` and ``make place`` depend on it, so an overfilled
region stops the run before any placement starts. To check a partition
whose packed count is known against its target band, synthesize it and run
``make floorplan FLOORPLAN_TABLE=flow/floorplan.tsv``.

The script refuses the run when:

* a rectangle leaves the device, or covers a tile of another region,
* a region holds no logic, EBR or multiplier site,
* a prefix matches no cell,
* the LUTs, flip-flops or LUT RAM of a region fill it beyond its limit, or
  its EBR or multiplier cells outnumber its sites, or
* the table is malformed, gives one region two limits or two sets of
  prefixes, or gives one prefix to two regions.

A cell belongs to the region with the longest prefix of its name that ends at
a hierarchy boundary (``.``, ``[`` or ``$``), so ``u_core.u_analog.g_channel``
takes the serializers out of ``u_core.u_analog``. nextpnr names the carry
cells that it adds ``$nextpnr_CCU2C_...``, so those follow the cells of the
chain they sit in. Only LUTs, flip-flops, LUT RAM, EBR and multipliers are
constrained. I/O cells, PLLs and clock buffers are placed by the LPF and by
nextpnr.

Note that in the nextpnr source the annealing pass after legalization checks
the region of the cell it moves but not of the cell it swaps with. Cells can
therefore end up just across a region boundary, so the flow checks the result
as well. After each seed, ``flow/floorplan.py --verify`` reads the routed
design and counts the cells of each region that lie inside and outside it,
and ``scripts/timing_check.py`` fails a run made with ``--pre-place`` unless
both the fill check and this count end with ``floorplan: PASS``. Each run
keeps a copy of its table, which the count uses.

``make place`` places the committed seed with ``--no-route``, runs the same
count on ``placed.json`` and draws ``placed.png`` with the regions outlined.
Use it to see whether a table is legal before you spend a full route on it.

Placement
---------

.. image:: ../runs/pnr/floorplan_wide_placed_seed1.png

The picture shows the netlist of commit 468c363 placed with
``flow/floorplan_wide.tsv`` on seed 1 (``make place``), coloured by unit, with
the two regions outlined. Each partition stays in its half. Gate capture lands
at the left edge and the MAC just below partition A, because the partitions
leave no room next to bank 0. In this placement 49 of the 91,918 region cells
lie one to four rows across the boundary, so the region check fails. The run
record *Floorplan attempt 1* gives the figures.
