Build flow
==========

The image is built from ``rtl/files.f`` with Yosys (``read_slang``, then
``synth_ecp5``), placed and routed with ``nextpnr-ecp5`` on the LFE5U-85F in
CABGA381 at speed grade 8 with ``constraints/hil_top.lpf``, packed with
``ecppack`` and assembled into a flash image with ``ecpmulti``. Every step is
a target of the top-level ``Makefile``. The tool settings are in
``flow/settings.mk``, arranged by stage, and the clock targets in
``flow/clocks.tsv``. Build products go to ``build/flow``. Run records go to
``runs/pnr``.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Target
     - What it runs
     - Result
   * - ``make test``
     - the CI stages below, three at a time
     - one line ``N passed, N failed`` counting stages
   * - ``make synth``
     - ``read_slang`` and ``synth_ecp5`` on ``rtl/files.f``
     - ``build/flow/synth/hil_top.json``, ``stat.txt``
   * - ``make pack``
     - ``nextpnr-ecp5 --pack-only`` with the LPF
     - ``build/flow/pack/report.json``
   * - ``make floorplan``
     - packs the netlist and checks every region of the floorplan table
     - ``build/flow/pnr/floorplan.txt``, the fill of each region
   * - ``make place``
     - placement of the committed seed with the floorplan, no routing
     - ``build/flow/place/seed1/placed.png``, ``regions.txt``
   * - ``make pnr``
     - full place and route with ``flow/floorplan.py`` run before placement,
       on the committed seed or on ``SEEDS="1 2 3 4"`` side by side, one core
       each
     - ``runs/pnr/<seed>.md``, ``<seed>.png``, ``seeds.md``
   * - ``make bitstream``
     - ``ecppack`` of the committed seed's routed image
     - ``build/flow/pnr/seed1/primary.bit``
   * - ``make flash``
     - ``ecpmulti`` and ``scripts/flash_layout.py``
     - ``build/flow/pnr/seed1/flash.bin``
   * - ``make pin-plan``
     - ``scripts/pin_check.py``, which rewrites the pin tables
     - ``doc/pin_tables.rst``
   * - ``make model``
     - ``make -C murphi model``, outside CI
     -
   * - ``make accuracy``
     - ``scripts/accuracy.py``, outside CI
     -
   * - ``make ooc``
     - the out-of-context runs in ``flow/ooc_*``, each through its own
       ``Makefile`` or ``run.sh``
     -
   * - ``make release``
     - every full-size run, from a clean checkout
     - ``N passed, N failed`` counting runs

You can move the build elsewhere with ``BUILD=``, point the flow at another
file list with ``RTL_FILES=`` and run the stages one at a time with
``make test-<stage>``.

CI
--

``.ci/run`` installs the Debian packages it needs, builds a Python venv with
NumPy, SciPy and pytest in ``build/flow/venv``, checks that Yosys, nextpnr,
the Trellis tools, Verilator and Icarus are on ``PATH``, prints their versions
and calls ``make test``. It works as root with an empty ``HOME``. A stage
fails when its tool, file list or test folder is missing, and a pytest run
that collects no test (exit 5) fails its stage.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it runs
     - Time, cold clone
   * - ``synth``
     - synthesis of the whole design
     - 526 s
   * - ``tb``
     - ``make -C tb lint`` and ``make -C tb short``
     - 332 s
   * - ``pins``
     - ``scripts/pin_check.py`` and ``tests/test_pin_check.py``
     - 2 s
   * - ``flowcheck``
     - ``scripts/flow_check.py`` on the settings, clock targets and LPF
     - 0 s
   * - ``compiler``
     - pytest ``tests/compiler``
     - 24 s
   * - ``reference``
     - pytest ``tests/reference``
     - 44 s
   * - ``flow-tests``
     - pytest ``tests/flow``
     - 62 s
   * - ``model``
     - ``make -C model test``, whose last count must show no failure
     - 11 s
   * - ``lint``
     - ``verilator --lint-only -Wall`` of ``hil_top`` with the waiver files
       ``rtl/*/lint.vlt`` and ``rtl/top/lint_primitives.v``
     - 5 s
   * - ``pack``
     - the nextpnr pack, after ``synth``
     - 18 s
   * - ``flash``
     - the flash layout check on the blink design
     - 13 s
   * - ``planted``
     - the planted faults, three rows at a time, each RTL row on a testbench
       built from its copy through ccache
     - 405 s

The times are those of a run of ``.ci/run`` in a fresh clone with an empty
``HOME`` on this 15-core machine, three stages at a time (runs/ci). The whole
run took 565 s of wall time. A run with nothing changed takes a few seconds,
because every stage is stamped by the content of its inputs.

Build cache
-----------

A stage is redone only when the content of its inputs changes. Each stage has
a stamp under ``build/flow/stamps`` that holds a SHA-256 of its input files,
its tool versions and its options, and ``scripts/stamp.py`` rewrites the stamp
only when that hash changes. Make compares dates against the stamp, never
against the sources, so a fresh checkout with the old cache rebuilds nothing.
A test stage leaves a marker in ``build/flow/pass`` only when it passes, so a
failed stage always runs again. ``build`` is a link to the shared cache
folder. When the link is missing, as in CI, ``make`` and ``.ci/run`` create a
plain folder.

Settings
--------

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Reason
   * - Synthesis
     - ``-widelut``, ABC9 as ``synth_ecp5`` runs it
     - no ``-nowidelut``, because the column and slot selects map to PFU
       muxes and save a LUT level on the step recurrence
   * - Placer
     - ``--placer static``, seed 4
     - seeds 3 and 4 met every clock of the whole image in run record
       *Floorplan attempt 7*, and no run has shown a better placer
   * - Threads
     - ``--threads 1``
     - one core a seed, so four seeds run side by side
   * - Router
     - ``--router router1``
     - router2 did not converge on the whole image with any floorplan tried,
       router1 routed the column halves in about 38 minutes
   * - Floorplan
     - ``flow/floorplan_halves.tsv``
     - one column half per partition, with half of every multiplier and EBR
       row, until the partitions fit the bands of ``flow/floorplan.tsv`` (see
       the floorplan chapter)
   * - Time limit
     - 36,000 s per seed
     - the static placer has no iteration limit
   * - Flash part
     - 128 Mbit, 64 KB sectors
     - the specification's assumed figure

``read_slang`` elaborates the primitives of ``hil_top`` only as black boxes.
The flow reads ``cells_bb_ecp5.v`` of the installed Yosys and black boxes of
the register and buffer macros (``IFS1P3BX``, ``OFS1P3BX`` and others), which
``scripts/ecp5_blackboxes.py`` generates from the installed macro files.

Place and route sign-off
------------------------

``scripts/timing_check.py`` passes a seed only when all of these hold:

* nextpnr exited with status 0 and its log ends normally,
* the recorded command has no ``--timing-allow-fail``,
  ``--lpf-allow-unconstrained``, ``--ignore-rel-clk``, ``--ignore-loops`` or
  ``--force``, and the routed design carries none of the matching settings,
* the routed design is for ``lfe5u_85f``, ``CABGA381``, speed 8,
* every clock that nextpnr reports matches one row of ``flow/clocks.tsv``,
  reaches that row's target, and was constrained within 0.1% of it,
* every clock marked ``required`` has a figure,
* no hold violation is reported, and
* a run made with ``--pre-place`` has ``floorplan.txt`` and ``regions.txt``
  ending in ``floorplan: PASS``.

nextpnr lists hold paths only when they fail, so the report gives the count
and, when there are violations, the worst listed slack, and the worst path of
each failing clock with its logic and routing shares. ``scripts/pnr_report.py`` writes the
excerpt to ``runs/pnr/<seed>.md`` with the commit, and
``scripts/placement_png.py`` draws the placement (600 x 500 pixels, colored
by the units inside ``hil_core``, with the regions of the table outlined).

Flash layout
------------

The image at address 0 boots. The jump in the top sector leads to the golden
image when the primary image fails. ``ecpmulti`` writes every image
uncompressed, so an image holds 13,294 frames of 145 bytes (142 of data, a CRC
and a dummy byte), 1,927,630 bytes, plus about 400 bytes of commands and
padding. Initial contents of all 208 EBRs would add 2,318 bytes each, which
gives 2,410,160 bytes (``0x24C6B0``) at most. A 4 MB slot therefore holds any
image.

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
   * - ``0x000000``
     - primary image
   * - ``0x400000``
     - golden image
   * - ``0x800000``
     - second copy of the golden image
   * - ``0xFFFF00``
     - jump to ``0x400000``

The installed ``ecpmulti`` aborts unless one ``--address`` is given, so the
flow adds the golden image again at ``0x800000``. That copy is the image the
golden image names for a reconfiguration by ``REFRESH``, and the power-up
fallback never reads it. Note that the flash chapter still lists that range
as free. For now the golden image is the routed image itself.

``scripts/flash_layout.py`` reads the assembled file and fails unless the
primary image is at 0, the golden image at its 64 KB-aligned address, the
spare copy at its address, and the jump at ``0xFFFF00`` points at the golden
image. It parses every image to its end, checks every CRC, the IDCODE of the
LFE5U-85F and the multiboot flag, and fails on overlap, on an image in the top
sector and on any byte outside the images and the jump. CI runs it on a flash
image of the blink design (``tests/cases/flow/blink.sv``), which ``ecpmulti``
expands to the same full-size frames as the real image.

Planted faults
--------------

``scripts/plant_faults.py draw`` picks lines at random, with a seed that is
recorded in each row, from the LPF, ``flow/settings.mk`` and the RTL in
``rtl/files.f``, and picks each line's fault from a fixed list of operators:
``invert_condition``, ``swap_operands``, ``change_constant``,
``swap_logic_operator``, ``drop_locate``, ``change_io_type``,
``change_flow_option`` and ``add_waiver_option``. ``--under`` limits an RTL
draw to the sources in one folder, for example ``--under rtl/sdram``, and the
draw leaves out the stand-ins for unbuilt units (``*_stub.sv``). Each row of
``tests/planted/faults.csv`` names the checks that must catch it. The table
is committed before a run. Later draws only add rows. A row leaves the table
only when its line is gone (``plant_faults.py prune``) or, for RTL, when the
planted line does not elaborate, which the draw tests itself. A fault shown to
be equivalent keeps its row with status ``equivalent`` and a reason, and
another is drawn.

The ``planted`` stage takes one snapshot of the tree into
``build/flow/planted``, plants each fault in its own copy of it, three rows at
a time, and fails unless one of each row's checks fails on its copy. A fault
is planted at its recorded line if that line still holds the row's text, or
else at the only line of the file that does, and the stage then warns you to
correct the line in the table. If the text occurs nowhere, or on several lines
none of which is the recorded one, the stage fails before any check runs and
names the row, its file and recorded line, and the lines that hold the text. A
check counts for a row only where it passes on an unplanted copy. The quick
checks of this baseline run before the rows. Its testbench check runs beside
them and is judged when every row has finished.

An RTL row runs ``lint`` and ``tb``. Its ``tb`` check builds the testbench
from the copy's own RTL and runs the planted list, a shorter cut of the short
list (testbench chapter, planted list). The copies avoid most of a full
testbench build in the following ways.

* The unplanted copy builds the testbench and compiles the circuits before
  any RTL row builds. Every copy takes the compiled circuits and the model
  library from it with their dates, because no row changes the compiler or
  the model.
* Every C++ compile goes through ccache. The stage sets ``OBJCACHE=ccache``,
  which Verilator's own makefile puts in front of each compile, and keeps the
  cache in ``build/flow/planted/ccache``. ``CCACHE_BASEDIR`` turns the paths
  inside ``build/flow/planted`` into relative ones, so every copy finds the
  objects of the unplanted copy.
* Verilator joins its output into as many files as it has build jobs (three
  here), so a planted line would recompile a third of the model. The stage
  builds with ``OUTPUT_GROUPS=0``, which keeps the 26 generated files apart.
  A planted line changes one of them, so a copy recompiles one file and links.
* ``tb/Makefile`` names ``tb/tb_top.sv`` by its path inside the tree. With an
  absolute path, three of the generated files would hold the copy's folder
  and differ in every copy.
* The copies skip the testbench lint, because they change no testbench file
  and ``lint`` checks their RTL. The ``tb`` stage still runs it.

A ``tb`` check catches a fault only when the planted list closes with a
failure count above zero. A copy that stops before its tests run fails the
stage, so that a broken build never passes for a catch. The stage removes the
calling make's variables (``BUILD`` among them) from the environment of every
copy, so each copy keeps its results in its own ``build`` folder. Without
ccache the stage prints a warning and every copy compiles its testbench in
full.

The table below gives the outcome of every row in the stage run of the run
record ``runs/ci/planted_faults.md``, made on a0a3c41 with the planted-fault
changes on four cores. The stage took 530 s there, against 1357 s for the same
rows and list with the runner of a0a3c41, which built every copy in full.

.. list-table::
   :header-rows: 1

   * - Row
     - Fault
     - Result
   * - F001
     - ``rgmii_rxd[2]`` at LVCMOS33
     - caught by ``pins``
   * - F002
     - LOCATE of ``rgmii_rxd[0]`` dropped
     - caught by ``pins``
   * - F003
     - LOCATE of ``gate_in[13]`` dropped
     - caught by ``pins``
   * - F004
     - placer ``heap``
     - equivalent, not run
   * - F005
     - package ``CABGA382``
     - caught by ``flowcheck`` and ``flash``
   * - F007
     - ``||`` to ``&&`` in the gate domain's reset acknowledge of
       ``hil_resets``
     - caught by ``tb``, nine of the ten tests fail
   * - F008
     - ``&&`` to ``||`` in ``req_ready`` of ``reg_bus``
     - equivalent at the pins, not run
   * - F010
     - sequence number 2 expected after an OPEN in the bridge protocol
     - caught by ``tb``, every test fails
   * - F011
     - tRP counter of the SDRAM controller started at 2
     - caught by ``tb`` (``drifting_clocks``)
   * - F012
     - capture answer marks every record word as the last, so it ends after
       one word
     - caught by ``tb`` (``capture_stream``)
   * - F013
     - header-byte test of the flash controller's shift state inverted
     - caught by ``tb`` (``flash_update``)

F006 and F009 left the table because their lines in the solver were
rewritten. F011, F012 and F013 were drawn with
``--under`` and seeds 11, 12 and 13. The first run of those rows missed all
three, because the planted list had no test of the SDRAM timing, the capture
readback or the flash. The three lines of the short list that catch them were
then added to the planted list.

Release
-------

``make release`` stops unless the checkout is clean, then runs each of these
and counts them.

.. list-table::
   :header-rows: 1

   * - Run
     - Needs
   * - ``tb-full``
     - ``make -C tb full``, the full-length Verilator runs
   * - ``pnr``
     - the committed seed and one of three others meeting every target
   * - ``accuracy``
     - ``scripts/accuracy.py``
   * - ``model``
     - ``make -C murphi model``
   * - ``coverage``
     - ``make -C tb coverage``, failing below 90% of RTL lines
   * - ``netlist``
     - ``make -C tb netlist``, the smoke test on the synthesized netlist
   * - ``icarus``
     - ``make -C tb icarus``, the four-state run
   * - ``bitstream``, ``flash``
     - the routed image of the committed seed

A run whose target does not exist fails with a message that names it.

What was run
------------

The flow ran outside CI on the uncommitted tree of the time, whose partition
B and gate capture keep only 23 and 95 cells after synthesis, so the figures
below are not a record of the image and stay out of ``runs/``. Place and route
of seeds 1, 2 and 3 side by side took 3 min 43 s.

.. list-table::
   :header-rows: 1

   * - Clock
     - Target MHz
     - Seed 1
     - Seed 2
     - Seed 3
   * - ``clk_core``
     - 90
     - 77.41
     - 72.92
     - 76.84
   * - ``clk_gate``
     - 150
     - 347.22
     - 331.46
     - 357.02
   * - ``clk_eth``
     - 125
     - 344.35
     - 382.56
     - 397.46
   * - ``clk_dac``
     - 50
     - 234.85
     - 218.10
     - 198.14

Every seed missed ``clk_core`` on a path in partition A's source unit, from
the cycle counter through the operand select into an unregistered
``MULT18X18D``, and met every other clock with no hold violation. An earlier
run with a stand-in for the solver missed ``clk_gate`` (135.52 and
140.11 MHz) on the tally's count memory, increment and write-back.
``make bitstream`` and ``make flash`` have not run on the real image, because
no seed has passed. The flash check was run by hand on a routed image of the
earlier run and passed.
