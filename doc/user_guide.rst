isonzo user guide
=================

isonzo picks up a block where the stock flow stops. The block has been placed, routed, filled and extracted, and
the flow's own repair steps have run on estimated parasitics. The tool repairs what they left: max-slew,
max-capacitance, max-fanout and hold violations in every view, and slow-corner setup TNS. A view is one SDC mode
timed at one corner, so our blocks with two modes and two corners have four.

The tool works in rounds. A round times every view from a fresh extraction, plans fixes, and keeps a fix only when
all the views accept it. It then places the new cells, reroutes the nets whose pins changed and extracts again.
Nothing from an earlier round's timing is trusted in the next, because the router also moves nets that nobody
edited. At the start of each round the routed wires are measured on the routing grid, so that a fix is refused
where its new wires would need tracks that are not there. High-fanout nets reach the tool already buffered by the
stock flow, so the tool reads them as buffer trees and can rebuild part of a tree where that is cheaper than
fixing its nets one at a time. At the end the tool returns the best round, a change list that replays on a clean
copy of the start, and a report that gives a reason for every violation it leaves. The rules behind each step are
in the *isonzo specification*. This guide shows how to run the tool on a block and how to read what it gives back.

Every example below is real output on the reduced pktbuf start, with absolute paths shortened. Each names the
commit of the tool that produced it. Figures from the full pktbuf come from the team's recorded runs, which are
lettered in the order they were made and kept in ``runs/``. Runs A to J are in the record *pktbuf full: the tool on
the third start*, and runs K and L in *pktbuf full: buffer trees, room on the wire use, count budgets and
dont_touch*. Run J was the first to meet every bar, and run L is the latest judged in full.

What it changes
---------------

Every edit is one line of the change list, and there are five kinds:

* a buffer, inverter or delay cell placed on free sites near the planned point (fill counts as free), driving some
  of the loads of a net
* a cell resized to another master of its footprint family
* a buffer or inverter removed, with its loads moved back to its input net (setup repair removes path buffers, and
  a tree rebuild removes stock tree cells)
* load pins moved from one net to another
* two commutative input pins of a cell swapped

Macros, their halos and placement blockages are left alone, and so are the nets and cells that are dont_touch in
the database, in an SDC or in the run configuration. An existing cell is not moved to make room. The exception is a
resized cell, which may shift along its row by its extra width or, where neither side is free, move whole to free
sites within the search radius. Every edit keeps the block's logic. Inverters go in only where every sink keeps
its polarity, and two pins are swapped only where the cell's function is symmetric in them. The ports, pins and
outline do not change either. A clock net that is not dont_touch can get a larger driver or have its loads split,
and no other edit.

The input files are only read. The tool copies the start database into its output folder (``start.odb``) and
works on the copy, so a failed or stopped run leaves the start as it was.

Installing
----------

isonzo is a Python package with a small Tcl library that OpenROAD sources. It needs Python 3.11 or later and
numpy. The tests also need pytest. Nothing has to be installed. ``python3 -m isonzo`` runs the package from the top
of the checkout, and the Makefile and every example below use that form, with ``$OUT`` a scratch folder outside the
checkout. To run it from another folder, set ``PYTHONPATH`` to the checkout:

.. code-block:: sh

   export PYTHONPATH=/path/to/isonzo

Avoid ``pip install -e .`` on a shared interpreter, since it points every user of that interpreter at your
checkout. In a virtual environment of your own it is harmless and gives an ``isonzo`` command.

.. list-table::
   :header-rows: 1

   * - needed
     - what for
   * - ``openroad`` on ``PATH`` (or ``isonzo --openroad EXE COMMAND ...``)
     - the validation session, one view server per view, extraction with OpenRCX, the ECO route and the replay
   * - ``FLOW_HOME``
     - the ORFS ``flow`` folder. The default of ``[extraction] tech_lef`` lies under it, so every command,
       ``validate`` included, stops with an input error when it is unset and the key is not given. The pktbuf
       configurations also take the standard-cell Liberty files from there
   * - ``PDK_ROOT``
     - the ihp-sg13g2 kit, for the SRAM Liberty files and the OpenRCX rules (the default of ``[extraction] rules``)
   * - ``signoff``, ``klayout``, ``yosys``
     - only for the make targets that build a start and judge a result, not for the tool itself

Any ``$NAME`` or ``${NAME}`` in a path of the run configuration is expanded from the environment, and an unset
variable is an input error.

Cores and threads
~~~~~~~~~~~~~~~~~

Thread counts are part of a configuration, never of the machine, so that a run on a larger machine routes the
same way. The flow runs on ``flow_threads`` of a frozen start (``blocks/frozen.toml``, 4 for each of ours) and on 4
threads for any other configuration. The tool runs one single-threaded OpenROAD view server per view and one
extraction per corner, side by side, and its routing session uses ``[route] threads`` of the run configuration
(12 in every committed configuration). The change list records that count (``isonzo::route_threads``) and replay
routes on it. The Makefile's ``CORES`` (the machine's ``nproc`` by default) sets only how sign-off runs:

.. list-table::
   :header-rows: 1

   * - targets
     - cores used
   * - ``baseline``, ``rerun``, ``eco-layout``
     - the flow with ``NUM_CORES`` = the configuration's flow threads, whatever ``CORES`` is
   * - ``eco``, ``eco-one-round``, ``replay-check``, ``repro``
     - the tool, with ``[route] threads`` for the reroute (``repro`` runs two tools at once); replay takes the
       change list's count
   * - ``judge-timing``, ``judge-start-timing``, ``judge-eco-timing``, ``judge-layout``, ``judge-structure``,
       ``judge-drc``, ``judge-logic``, ``judge-rerun``
     - sign-off with ``-j CORES``
   * - ``judge``
     - four groups, each with ``-j CORES``, one after another unless make is given ``-j4``
   * - ``judge-eco``
     - ``eco-layout``, then five groups side by side, each with a third of ``CORES`` (``JUDGE_CORES``, at least 1)
   * - ``results``
     - ``judge`` as four groups side by side with ``JUDGE_CORES`` each, the other steps as above

``[route] threads`` cannot be set on the command line. A user with fewer cores copies the run configuration and
lowers the key. Relative paths in a configuration are taken from its own folder, so a copy kept outside
``blocks/pktbuf/`` needs its ``db``, ``netlist`` and ``sdc`` paths made absolute. What changes with the count is
the routing session's run time: CI's block routed at 12 and at 4 threads gave byte-identical databases and change
lists in both rounds, at 290 s and 363 s for the whole run (``runs/thread-counts.md``). One block does not show
that every block routes alike at every count, which is why the count is recorded, and a change list made at one
count should be replayed at that count (replay does so by itself). A frozen start's ``flow_threads`` is never
lowered: a start built at another count need not match its listed checksum, and ``make baseline`` then fails.

Quick start
-----------

The reduced pktbuf (a few thousand cells and two SRAMs) is the block to learn on. From the top of a clean
checkout, with ``FLOW_HOME`` and ``PDK_ROOT`` set, the start is built first:

.. code-block:: sh

   make baseline CONFIG=reduced

This takes the block through the stock flow to routing, fill and extraction, in about 5 minutes with ``CORES=6``
(the default is every core of the machine). It prints nothing until it is done. The flow writes its log to
``build/pktbuf/reduced/flow.log``, and on a failure the last 40 lines of it are printed. The start goes to
``build/pktbuf/reduced/start/`` (``6_final.odb``, ``6_final.v``, ``6_final.gds``, ``6_final.sdc``, the synthesis
netlist ``1_2_yosys.v`` and the hash of the flow's inputs). A second call rebuilds nothing while those inputs are
unchanged. The examples of this guide were made on a start whose SHA-256 begins with ``e68fb668`` (``sha256sum
build/pktbuf/reduced/start/6_final.odb``), and ``blocks/pktbuf/eco_reduced.toml`` reads it from that folder.

The tool is then run on it for one round (about 4 minutes) and the result is judged:

.. code-block:: sh

   python3 -m isonzo validate blocks/pktbuf/eco_reduced.toml
   python3 -m isonzo run blocks/pktbuf/eco_reduced.toml --out $OUT/run --rounds 1
   make judge-timing CONFIG=reduced JUDGE=$OUT/judge-start
   make judge-timing CONFIG=reduced LAYOUT=$OUT/run/final JUDGE=$OUT/judge-run JUDGE_ROLE=result
   make bars CONFIG=reduced START_JUDGE=$OUT/judge-start ECO_JUDGE=$OUT/judge-run \
     BARS_AREA="--no-area 'layout group not run'"

The sections below explain each step and its output.

Preparing the inputs
--------------------

The tool needs the routed and filled database (``6_final.odb`` of the flow), the Verilog netlist written from that
same database (``6_final.v``), one Liberty set per corner and one SDC per mode. The netlist must match the database
in instances, masters and connections, except that physical-only cells (fill, tap, decap, antenna) may be missing
from it. Each mode needs its own SDC. Where the flow used one SDC that covers both inputs of a clock mux, write one
per mode that holds the select with ``set_case_analysis``, as ``blocks/pktbuf/flow/pktbuf_func.sdc`` and
``pktbuf_div.sdc`` do. A SPEF per corner is optional, since the tool extracts the start itself when a corner has
none.

Run configuration
~~~~~~~~~~~~~~~~~

The run configuration is a TOML file. Relative paths are taken from the file's own folder, and an unknown section
or key is an error, so a misspelt key is caught rather than ignored. The quickest start is a copy of
``blocks/pktbuf/eco_reduced.toml`` with the paths changed. Every key, with its default, follows. The defaults are
those of ``isonzo/config.py`` at commit 1686dfd, with the two detour keys of ``[route]`` added later, and a key
marked *required* has none. A count must be a whole number of at least 1, a fraction must lie in (0, 1], and a key
marked positive must be above zero.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - section
     - key
     - default
     - meaning
   * - ``[design]``
     - ``db``, ``netlist``, ``top``
     - required
     - the routed, filled start database, its Verilog netlist and the top module, which must be the database's block
   * - ``[[corner]]``
     - ``name``
     - required
     - letters and digits, starting with a letter, since view names are ``MODE_CORNER``
   * -
     - ``role``
     - required
     - ``slow`` (setup and electrical) or ``fast`` (hold and electrical). Each role needs at least one corner
   * -
     - ``liberty``
     - required
     - the Liberty files of the corner, standard cells and macros
   * -
     - ``spef``
     - none
     - the start's SPEF of this corner. The tool extracts the start where it is missing
   * -
     - ``capacitance_scale``
     - 1.0 (positive)
     - factor on the extracted capacitance, to match sign-off's RC corner (1.12 slow and 0.88 fast for pktbuf)
   * - ``[[mode]]``
     - ``name``, ``sdc``
     - required
     - one table per mode, with the mode's own SDC
   * - ``[extraction]``
     - ``rules``
     - ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
     - OpenRCX rules
   * -
     - ``tech_lef``
     - ``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef``
     - technology LEF from which the via resistance of each cut layer is read
   * - ``[dont_touch]``
     - ``nets``, ``cells``
     - empty
     - name patterns, see below
   * - ``[macro_pin]``
     - ``pins``
     - empty
     - ``MASTER/PIN`` patterns for macro pins whose Liberty limit no load can meet, see below
   * - ``[cells]``
     - ``buffers``
     - ``sg13g2_buf_1`` to ``sg13g2_buf_16`` (sizes 1, 2, 4, 8, 16)
     - buffers the tool may insert
   * -
     - ``inverters``
     - ``sg13g2_inv_1`` to ``sg13g2_inv_16`` (sizes 1, 2, 4, 8, 16)
     - inverters the tool may insert, with every sink's polarity kept
   * -
     - ``delays``
     - ``sg13g2_dlygate4sd1_1``, ``sd2_1``, ``sd3_1``
     - delay cells for hold. They are never tree cells
   * -
     - ``fill``
     - ``sg13g2_fill_1``, ``sg13g2_fill_2``
     - fill masters, whose sites count as free
   * -
     - ``dont_use``
     - empty
     - shell-style patterns on masters that the tool must not use, besides those with Liberty ``dont_use``
   * - ``[budget]``
     - ``area_pct``
     - 3.0 (positive)
     - cell area growth allowed over the start, in percent
   * -
     - ``reserve_fraction``
     - 0.2 (fraction)
     - share of the area budget kept for the last round's electrical and hold repairs
   * -
     - ``rounds``
     - 2 (count)
     - round limit (``--rounds`` overrides it)
   * -
     - ``setup_trials``
     - 800 (count)
     - setup trials per round
   * -
     - ``minutes``
     - 120 (positive)
     - runaway guard on the run's wall time, see Budgets and round limits
   * - ``[trees]``
     - ``min_leaves``
     - 64 (count)
     - smallest buffer tree that is priced for a rebuild
   * -
     - ``reroute_cap``
     - 200 (count)
     - nets that tree rebuilds may reroute in one round
   * - ``[guard]``
     - ``slew_fraction``, ``capacitance_fraction``
     - 0.90, 0.90 (fractions)
     - share of each pin's limit that a fix aims at
   * -
     - ``hold_ns``
     - 0.02
     - hold target above zero
   * -
     - ``setup_noise_ns``
     - 0.005
     - WNS and TNS changes below this count as no change
   * - ``[room]``
     - ``search_radius_um``
     - 40 (positive)
     - how far from the planned point a new cell may go (three times this for a delay cell)
   * -
     - ``crowded_channel_um``
     - 60
     - channels between macros narrower than this are obstacles to planned trees, see Room
   * -
     - ``congestion_limit``
     - 0.90 (fraction)
     - share of a routing-grid cell's track capacity that an edit's new wires may take it to
   * - ``[route]``
     - ``min_layer``, ``max_layer``
     - ``Metal2``, ``Metal5``
     - layer range of the ECO route and of the wire map
   * -
     - ``layer_adjustments``
     - Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15
     - the flow's global-routing layer adjustments, repeated for the reroute and taken off the wire map's capacity
   * -
     - ``antenna_cell``
     - ``sg13g2_antennanp``
     - diode master for the antenna repair
   * -
     - ``threads``
     - 12 (count)
     - threads of the routing session
   * -
     - ``macro_closed_layers``
     - empty
     - layers that the start's flow closed over the macros, closed again for new routes
   * -
     - ``macro_pin_margin_um``
     - 3.0
     - width left open at each macro edge that holds a signal pin
   * -
     - ``max_passes``
     - the router's own limit (count when given)
     - detailed-router passes per round. Leave the key out for the router's own limit, since 0 is refused
   * -
     - ``detour_ratio``
     - 3.0 (above 1)
     - a rerouted net whose guides are longer than this many times its pin spread is a detour
   * -
     - ``detour_min_um``
     - 200 (zero or more)
     - a detour's guides must also exceed its pin spread by this many microns

The rules and the technology LEF are always checked for existence, even when every corner has a ``spef``, because
the tool extracts again after every round.

dont_touch
~~~~~~~~~~

A net or cell is dont_touch when the database marks it, when an SDC sets ``set_dont_touch`` on it, or when a
pattern under ``[dont_touch]`` matches its name. A violation on such an object is not repaired and is reported
with reason ``dont_touch``. A buffer tree stops at a dont_touch cell or net, so a rebuild never removes one.

The patterns are matched against whole names as the netlist and the timer spell them, such as
``u_port[0].u_fifo.read_gray_meta[1]$_DFF_PN0_``. Only ``*`` and ``?`` are wildcards, and brackets stand for
themselves. Validation, the view servers, the report and ``scripts/dont_touch_check.py`` all use this one rule
(``name_pattern`` in ``isonzo/config.py``). Both pktbuf configurations list what a block owner would protect: the
reset synchronizers, the request and Gray pointer synchronizers with the nets between their flops, the egress
clock divider, its phase flop and the clock mux with their nets, and the mux's select port ``eg_clk_sel``. On the
reduced start they cover 44 cells and 27 nets.

Do not list the cells that the flow put between these objects, nor their nets. Their names change with every
start, and the tool keeps them itself. A buffer or delay cell whose input net is kept and whose loads are all kept
cells (or further such cells) is kept with its output net, and validation says how many it found. On the full
pktbuf start these are the four delay cells that the stock hold repair put between synchronizer flops
(``hold21922`` and three more) and the input buffer after ``eg_clk_sel``, each with its output net:

.. code-block:: text

   note: configuration: .../blocks/pktbuf/eco_full.toml: [dont_touch] lists 92 cells and 51 nets of the start; 5 cells and 5 nets are kept with them as buffer chains (hold21922, hold21983, hold22017, hold22019, input2793, net21921 and 4 more)

A chain that reaches a load that is not kept keeps nothing, so a select port that also fed ordinary logic would
keep only its own net. ``report.json`` names every derived cell and net under ``dont_touch``, and
``scripts/dont_touch_check.py CONFIG START --list`` prints the whole kept set of a start, each object marked
``listed`` or ``derived``.

A pattern that matches nothing usually means a typing error, and ``validate`` warns of it. At commit 86248ed,
with a pattern that names no net added to the nets list of a copy of ``eco_reduced.toml``:

.. code-block:: text

   warning: configuration: .../t10.toml: [dont_touch] nets pattern 'u_port[0].u_core.u_desc_srams' matches nothing in the database

A warning does not stop the run. Check the reasons in the report of a ``time`` run after adding patterns. With
``u_port[0].u_core.descriptor_out[20]`` added to the nets of ``eco_reduced.toml``, ``time`` at commit 86248ed
gives the start's load miss on that net in both slow views as:

.. code-block:: text

     dont_touch (2)
       view       kind             object                                       value  limit  detail
       func_slow  max_capacitance  u_port\[0\].u_core.u_desc_sram/A_DOUT[20]  0.07788  0.064  net u_port[0].u_core.descriptor_out[20] is dont_touch in the run configuration
       div_slow   max_capacitance  u_port\[0\].u_core.u_desc_sram/A_DOUT[20]  0.07788  0.064  net u_port[0].u_core.descriptor_out[20] is dont_touch in the run configuration

After a run, ``scripts/dont_touch_check.py`` shows that every listed and derived object kept its master, placement,
connections and wires (see Judging a result).

Macro pins
~~~~~~~~~~

Some macro views give a pin a ``max_capacitance`` below the first load index of its own tables, or a
``max_transition`` below the first slew index, so no load can ever meet it. ``validate`` flags every such limit.
On a standard cell it is an error, since the tool could not meet it on a cell that it sizes. On a macro it is a
warning, and the pin's violations are reported as ``macro_pin`` and kept out of the repair queue. The SRAM that
pktbuf uses has no such pin, so ``validate`` prints no warning on either pktbuf configuration.

``[macro_pin] pins`` takes ``MASTER/PIN`` patterns (``RM_IHPSG13_1P_*/A_DOUT*``). Unlike ``[dont_touch]``, these
and ``[cells] dont_use`` are shell-style patterns, in which ``[...]`` is a character class. The specification
holds a listed pin to the limit that the SDC sets for it, and ``validate`` then prints a note that says so in
place of the warning. The tool does not do so yet. Every flagged macro pin is reported as ``macro_pin``, listed or
not.

A violation at a macro pin whose limit is sound is repaired on the net side. For a macro output pin, the first
fix tried is one buffer on the free site nearest the pin that takes every movable load, so that the pin drives a
short stub that no reroute can take round the macro. The other fixes of an electrical violation follow only where
that buffer is refused. In the example run below, the descriptor SRAM's read outputs ``A_DOUT[18]`` and
``A_DOUT[21]`` kept such a buffer, and ``A_DOUT[20]``, whose stub buffer was refused for its setup cost, got a
one-buffer tree instead.

Guard bands
~~~~~~~~~~~

Fixes are planned against targets inside the limits, so that a fix that passes in the tool also passes sign-off
after the next extraction. A new tree keeps every sink's slew below ``slew_fraction`` of the pin's own limit and
every driver's load below ``capacitance_fraction`` of its ``max_capacitance``. The pin's limit is the timer's,
the smallest of the Liberty pin limit, the library default and every mode's SDC. On pktbuf the SDC's 1.0 ns binds
every cell input and the Liberty's 0.595 ns every SRAM input. Hold is fixed to ``hold_ns`` above zero, and
endpoints below half of it are repair targets. A trial may not take an endpoint that it does not target below that
half.

On the unedited reduced pktbuf the tool's extraction and timing equal sign-off's to the printed digit, so the bands
only have to cover the estimates of edited nets against the next extraction. Both pktbuf configurations set
``hold_ns = 0.06``. On the full block a band of 0.04 ns left five SRAM data pins that round 1 had fixed 1 to 10 ps
short after its extraction, and on the reduced block CI's round put a delay cell at a descriptor SRAM data input
that was planned to +40 ps and came out at -5 ps. Raise ``hold_ns`` if hold misses show up only at the extraction
after a round. The last round widens the slew and capacitance bands by the gap that
the round before showed between its estimates and its extraction, down to no less than 0.6.

Critical sinks
~~~~~~~~~~~~~~

Criticality belongs to a sink, not to a net. A sink is critical when its worst setup or recovery slack over the
slow views lies below a margin of the delay that a rebuilt tree would add there plus 5% of its clock period. The
period is that of the clock that captures the sink's worst path in each mode, and the shortest over the modes, so on
the full pktbuf a sink captured by the 6.4 ns clock is judged against 6.4 ns and not against the fastest clock's
5.4 ns. A rebuild or a bounded-load tree takes only the non-critical sinks. Critical sinks stay on the driver's net
beside the tree's single input, or get delay-driven buffering.

Budgets and round limits
~~~~~~~~~~~~~~~~~~~~~~~~

Cell area (fill, tap and decap excluded, antenna diodes included) may grow by ``area_pct`` over the start.
Electrical and hold repairs take what they need first, setup takes the rest less ``reserve_fraction`` of the
budget, and removed buffers are credited back. When a fix does not fit, its violation is reported as
``area_budget``.

Every step budget is a count, so that the same inputs give the same change list on any machine. The counts are the
round limit, two electrical passes, three hold passes (six with the passes that only wait for a changed net),
``setup_trials`` setup trials a round, batches of eight fixes and the rebuilds' ``reroute_cap``. ``rounds`` limits
the rounds. The run stops earlier when no view has a fixable electrical or hold violation and the last round gained
less than 1% of the start's slow-view TNS, and a third round starts only when fixable electrical or hold misses are
left. With two rounds or more, the last round repairs only electrical and hold violations. The first round usually
does most of the work, and the second clears what showed up only at the first round's extraction.

Every round is kept, and at the end the run returns the best one, the start (round 0) included, with the change
list cut at its end. The rounds are compared in this order:

#. a round with no router marker before one with markers
#. fewer electrical and hold violations in all views together (``macro_pin`` pins not counted)
#. a round in which no slow view's WNS fell below the start's by more than ``setup_noise_ns`` before one in which
   some did
#. the larger cut in slow-corner TNS, summed over the slow views
#. the earlier round

Only violations count, so a round whose hold slacks all lie above zero but inside the ``hold_ns`` band ties with one
that cleared the band. In our two-round run on the reduced start, round 2 kept two delay cells for such endpoints
and came out equal to round 1 on every count, so round 1 was returned with the smaller change list, and a fast
hold slack of 0.020 ns, below half of ``hold_ns``, stayed in the result. The run's output names the returned round
and the rule that decided against the last round (for example ``returning round 1: slow setup TNS ... in round 2,
with as many violations``), and so do the *Rounds* table of ``report.txt`` and the ``reason`` of the returned
round's entry in ``report.json``. Runs made before that line was added, as the example below at 1686dfd, print
only ``returning round 1``.

``minutes`` guards against a runaway run and decides nothing else. When the run's wall time passes it, the step
under way stops where it stands, no further round starts, and the report marks the result as not reproducible and
names the step. A result with ``reproducible: false`` depends on the machine's load and should not be taken as a
release result. ``make repro`` checks the counts by running the tool twice side by side and comparing the change
lists byte for byte.

Buffer trees
~~~~~~~~~~~~

The stock flow hands over its high-fanout nets already buffered, with at most eight loads on a net, so no single
net has hundreds of sinks. The tool therefore reads buffer trees, from a root driver down through tree cells to the
leaves. A tree cell is a single-input buffer or inverter, by its Liberty function and never by its name, that
drives no clock net and is neither dont_touch, nor a delay cell, nor one of the tool's own cells (``isonzo_*``),
nor a cell whose output net is dont_touch. Every other load is a leaf.

A tree with at least ``min_leaves`` leaves and a slew, capacitance or fanout violation on one of its nets is a
rebuild candidate. For each violating net the planner walks up one tree level at a time and takes the smallest
subtree whose rebuild meets the bounds and is cheaper than the local fixes of the violating nets in it. A rebuild
removes the tree cells that lead only to non-critical leaves and plans those leaves again as a bounded-load tree,
each leaf with its polarity. The price is the number of rerouted nets first and the net number of cells second, and
a tie goes to the local fixes. Whole-tree rebuilds happen in round 1 only, and the rebuilds of one round reroute at
most ``reroute_cap`` nets in all. The cap of 200 comes from the reroute rate of run J on the full pktbuf (0.73 s a
net), which keeps round 1's reroute near ten minutes. A tree with fewer leaves is repaired net by net, and the
stock buffers on a repaired net stay as loads.

``isonzo plan`` shows what a whole rebuild of each tree would cost before a run decides (see plan below).

Critical trees
~~~~~~~~~~~~~~

A tree whose leaves are nearly all critical, such as a FIFO read pointer bit that drives the selects of a wide
mux, has nothing for the rebuild above to replan. When such a tree has at least ``min_leaves`` leaves and its root
driver starts one of the worst setup paths, the tool rebuilds it for delay instead: the tree cells on the paths to
critical leaves are replaced by a new tree that aims at the worst slack over those leaves, and every non-critical
branch stays in place as one load of it. The root flop may be resized with it, never copied. The plan must delay
no leaf near the WNS and worsen no leaf's slew against the stock tree, and must promise a gain, or it is not
tried. It is tried first in the setup step (or in the electrical step where the tree also has a violation), as one
transaction under the setup acceptance rule, and its rerouted nets count against ``reroute_cap``. The
specification's section on critical trees gives the rules, and the report's *Critical trees* table and the
decisions log's ``critical-tree`` lines say what became of each.

Room
~~~~

New cells go on free sites within ``search_radius_um`` of the planned point, never on or under a macro, its halo
or a placement blockage. Sites are not enough, since the new wires also need tracks. At the start of each round the
routed wires are measured on the global-routing grid (cells of 15 pitches of the lowest routing layer on a side),
and each cell's use of every layer from ``min_layer`` to ``max_layer`` is set against its capacity less the layer's
``layer_adjustments`` share. An edit is judged by the change that it makes. The wires of every net that it
destroys are taken off the map and its planned wires are added, and the edit is refused only where a grid cell on
its new wires then lies above ``congestion_limit`` of the capacity of the layers that they need and lay lower
before or rose. The planner then tries once more with that grid cell treated as an obstacle. The map is updated as
edits are kept, so that two edits cannot spend the same spare track.

Both pktbuf configurations set ``congestion_limit = 1.0``, so a new wire is refused only where it takes a grid cell
past the global router's capacity. The starts' own routes fill grid cells up to 1.09 of that capacity with no
router marker, and at the default of 0.90 run K refused three repairs (gcells at 0.90 to 0.92) that run J had
routed cleanly.

Channels between macros narrower than ``crowded_channel_um`` are obstacles to the planned trees, except where a
load lies inside the channel. A new cell may still take a site in a channel where none lies nearer outside it,
since the map judges its wires. A violation that no edit can fix is reported as ``crowded_channel`` where the wires
were refused and as ``no_room`` where no free site was found. The run log gives the map's state at the start of
each round. On the reduced start no grid cell lies above the limit:

.. code-block:: text

   isonzo: round 1: wire map with 0 horizontal and 0 vertical gcells above the limit

Running the tool
----------------

Every command checks the inputs first and exits before any edit when they fail.

.. list-table::
   :header-rows: 1

   * - exit status
     - meaning
   * - 0
     - success
   * - 1
     - the run finished but a step failed (router markers left, a view server crashed, the OpenROAD session of
       ``validate`` could not run, a tool error)
   * - 2
     - bad or unsupported input

validate
~~~~~~~~

``validate`` runs the input checks alone in one OpenROAD session and takes a few seconds. On the reduced pktbuf
at commit 1686dfd:

.. code-block:: text

   $ python3 -m isonzo validate blocks/pktbuf/eco_reduced.toml
   isonzo validate: 0 errors, 0 warnings and notes (liberty 0.6 s, session 2.1 s, checks 0.1 s, spef 0.0 s, netlist 0.6 s; total 3.2 s)

Each finding is one line to standard error, ``SEVERITY: CHECK: message``, and the message names the file and the
object. ``--json FILE`` also writes the findings as JSON, and ``--workdir DIR`` keeps the session's files and log.
The checks are those of the specification's input table: files, configuration, Liberty coverage, Liberty limits,
SDC, SPEF names and netlist. Troubleshooting, at the end, lists their messages.

time
~~~~

``time`` extracts the start, times every view once and writes ``report.json`` and ``report.txt`` with no edit. It
is the quickest way to see what a run will face, and to check dont_touch patterns.

.. code-block:: text

   $ python3 -m isonzo time blocks/pktbuf/eco_reduced.toml --out $OUT/time
   isonzo validate: 0 errors, 0 warnings and notes (liberty 0.5 s, session 2.1 s, checks 0.1 s, spef 0.0 s, netlist 0.6 s; total 3.4 s)
   isonzo: timed 4 views in 7 s; report in $OUT/time/report.txt

Its report has the ``before`` column only, and slow-view setup endpoints are not listed. Every violation in it
carries ``not_converged`` with a detail that says it was only timed. At commit 1686dfd the detail still read as a
run's miss found at its last extraction:

.. code-block:: text

   func_fast  hold  u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[0]  -0.0786  0  hold slack -0.079 ns at the extraction after the last round, whose estimates met it; no round was left to repair it

Since the next change of the tool it reads ``hold slack -0.079 ns; timed only: isonzo time makes no repair``. The
reduced start has 18 such lines, the load misses of two SRAM read outputs in each slow view and 14 hold misses over
the four views.

run
~~~

``run`` validates, times the start, runs the rounds and writes every output. ``--rounds N`` overrides
``[budget] rounds``. A one-round run on the reduced start:

.. code-block:: text

   $ python3 -m isonzo run blocks/pktbuf/eco_reduced.toml --out $OUT/run --rounds 1
   isonzo validate: 0 errors, 0 warnings and notes (liberty 0.5 s, session 1.8 s, checks 0.1 s, spef 0.0 s, netlist 0.6 s; total 3.0 s)
   isonzo: start: func_slow slew 0 cap 2 fanout 0 hold 1 setup -0.157/-1.80; func_fast slew 0 cap 0 fanout 0 hold 6 setup 0.000/0.00; ...
   isonzo: round 1: wire map with 0 horizontal and 0 vertical gcells above the limit
   isonzo: round 1: wire fit {'slow': {'nets': 351, 'length_um': 13723.3, 'c_per_um': 0.00018520460779516526, 'r_per_um': 3.16235336143288}, ...}
   isonzo: round 1: setup repair passed over 694 moves whose endpoints already met setup
   isonzo: round 1: 88 fixes kept, 142 change-list lines, func_slow slew 0 cap 0 fanout 0 hold 0 setup -0.020/-0.02; ...
   isonzo: round 1: routed in 109 s with 0 markers, extracted in 2 s
   isonzo: round 1: after extraction func_slow slew 0 cap 0 fanout 0 hold 0 setup 0.000/0.00; ...; cell area 105431.2 um2
   isonzo: returning round 1
   isonzo: done in 234 s: 0 violations left; report in $OUT/run/report.txt

This run, at commit 1686dfd with the committed 12 route threads on our 15-core machine while it was shared with
other runs (load average 7 to 9), is the example of the sections that follow. The
wire fit is the resistance and capacitance per micron that the round's estimates use, fitted to the extraction.
The line after the trials gives the round's own estimate, and the line after the extraction the figures that count.
Where the two differ, the estimates of edited nets were off, which is what the guard bands are for. Here the
extraction came out better than the estimate, with no setup endpoint left below zero.

.. list-table::
   :header-rows: 1

   * - output
     - content
   * - ``changes.tcl``
     - the change list, cut at the end of the returned round
   * - ``final.odb``, ``final.v``, ``final.def``
     - the edited design of the returned round
   * - ``final_CORNER.spef``
     - that round's extraction, one per corner
   * - ``report.json``, ``report.txt``
     - the report
   * - ``start.odb``
     - the copy of the start that the run worked on
   * - ``round0/``
     - the start's extraction (``spef/``) and the view servers' files of its timing (``views/``)
   * - ``roundN/``
     - per round: ``decisions.log``, the round's change-list lines, the wire measurement, the routing script and
       log, the SPEF and the view servers' files
   * - ``validate/``
     - the validation session's files and log

The view servers of a round are started in the folder of the next round, so the last round always leaves one more
folder that holds only ``views/``. A one-round run therefore has ``round0/``, ``round1/`` and a ``round2/`` with
nothing but ``views/`` in it, and ``time`` and ``plan`` write a ``round0/`` of their own.

``decisions.log`` is where to look when a fix was expected and not kept. Each trial gets one plain line per fix
with the repair kind, the target, the edit, its cells and area, and ``kept`` or ``undone:`` with the first four
refusals. In the example, the stub buffers of the SRAM read outputs were refused once for their setup cost on the
div mode before the second try kept them:

.. code-block:: text

   electrical u_port\[0\].u_core.descriptor_out\[18\] sg13g2_buf_1 beside u_port\[0\].u_core.u_desc_sram/A_DOUT[18] (1 added, 0 resized, 7.3 um2) undone: setup: div_slow WNS 0.000 to -0.035; setup: slow TNS cost 0.071 ns over the allowance of 0.054 ns (func_slow 0.035, div_slow 0.035)
   ...
   electrical u_port\[0\].u_core.descriptor_out\[18\] sg13g2_buf_1 beside u_port\[0\].u_core.u_desc_sram/A_DOUT[18] (1 added, 0 resized, 7.3 um2) kept
   hold u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[0] sg13g2_dlygate4sd1_1 (1 added, 0 resized, 14.5 um2) kept
   setup net3318 rebuffer3319 (sg13g2_buf_8) removed (0 added, 0 resized, -23.6 um2) undone: setup: func_slow WNS -0.146 to -0.328; setup: func_slow TNS -1.324 to -6.012; progress: func_slow TNS -1.3236 to -6.0122

Beside the plain lines, structured lines hold the full record as a tag and a JSON object: ``views`` first, then a
``hold-plan`` line for each planned hold endpoint, a ``trial`` line for each transaction and a ``detour`` line
for each detour of the round's global route. The specification's
decisions-log section gives their fields. ``scripts/hold_conflicts.py`` reads them (see Judging a result). Buffer
trees add a plain line per candidate tree that says which alternative is tried first (here from CI's run under
Rebuilt trees and buffer trees):

.. code-block:: text

   tree egress_rst_n (143 leaves, 22 stock cells): local fixes first for 3 violating nets; rebuild under net2801 as the fallback

plan
~~~~

``isonzo plan CONFIG [--tree PIN] --out DIR`` validates the inputs, times every view and plans the rebuild of a
whole buffer tree without any edit. ``PIN`` names the tree's root driver (``inst/pin``) or input port. Without
``--tree`` every tree of at least ``min_leaves`` leaves is planned. ``plan.json`` and ``plan.txt`` hold one entry
per tree: the root driver and net, the leaves, stock cells and depth as read from the database, the slow-corner
worst slew and load against their limits, the nets with a violation in any view, and the plan (cells, lower bound,
depth, worst estimated slew in ns, rerouted nets, stock cells removed and kept) or the planner's reason for giving
up. At commit 1686dfd it gives on the reduced start, among its 20 trees:

.. code-block:: text

   $ python3 -m isonzo plan blocks/pktbuf/eco_reduced.toml --out $OUT/plan
   ...
   isonzo: planned 20 trees in 94 s; $OUT/plan/plan.txt

   root                                                                               leaves  stock  depth      worst slew      worst load  violating nets  plan
   u_core_reset.rst_n$_DFF_PN0_/Q (core_rst_n)                                           273     45      7  0.395/1.000 ns  0.063/0.300 pF               0  37 cells (bound 34), depth 3, slew 0.542 ns, 42 rerouted, 38 removed, 7 kept
   u_egress_reset.rst_n$_DFF_PN0_/Q (egress_rst_n)                                       143     22      4  0.565/1.000 ns  0.090/0.300 pF               0  23 cells (bound 19), depth 4, slew 0.470 ns, 24 rerouted, 22 removed, 0 kept
   ...
   _6011_/Y (_2275_)                                                                      65     12      3  0.331/1.000 ns  0.051/0.300 pF               0  error: not_converged: every leaf under _2275_ is critical, dont_touch or a port

Below the whole rebuilds, ``plan.txt`` lists the critical trees of the start, with the worst critical slack
before and after as the planner estimates it (``plan.json`` has them under ``critical_trees``). On CI's
configuration at commit 2e546e3 it gives:

.. code-block:: text

   $ python3 -m isonzo plan tests/cases/ci/eco_reduced.toml --out $OUT/plan-ci
   ...
   root                                                                            leaves  critical  stock cells  stock depth  plan
   _6625_/Y (_2799_)                                                                   67        67           12            3  12 cells in, 12 out, 0 kept, depth 5, driver sg13g2_nor2_2, worst leaf arrival 9.138 to 8.837 ns, worst slack -0.379 to -0.203 ns, 13 rerouted
   _5801_/Y (_1993_)                                                                   65        65           14            4  12 cells in, 14 out, 0 kept, depth 4, driver sg13g2_nor2_2, worst leaf arrival 9.004 to 8.581 ns, worst slack -0.318 to 0.095 ns, 13 rerouted
   u_port\[0\].u_fifo.read_bin\[0\]$_DFFE_PN0P_/Q (u_port\[0\].u_fifo.read_bin\[0\])  146       138           31            6  refused: no_gain: worst critical slack -0.1274 ns against -0.1080 ns with the stock tree

The read pointer tree of the reduced start is refused: its stock tree already puts the worst selects one stage
behind the flop, and the best plan found is 19 ps worse.

No tree of this start carries a violation on the block's own constraints. The whole rebuild of the core reset tree
would keep 7 of its 45 stock cells for critical leaves and reroute 42 nets, well inside the cap of 200. A tree
whose leaves are all critical has nothing to rebuild. The run log names ``round 1`` for the wire map, although the
plan edits nothing.

replay
~~~~~~

``replay`` applies a change list to a clean copy of the start and is described under Replaying the change list.

Reading the report
------------------

``report.txt`` gives the same figures as ``report.json``, as tables. The figures in it are the tool's own, from
its last extraction. They are good for following a run, but the bars are judged by other tools in a fresh process
(see Judging a result). The report begins with the configuration, the start's SHA-256, the run time and whether
the result is reproducible:

.. code-block:: text

   configuration  .../blocks/pktbuf/eco_reduced.toml
   start SHA-256  e68fb66805afd9331ac4bb4d6e54e7e990a19ef23d445c21f1fbac59b4d97b46
   run time (s)   234
   reproducible   yes

``reproducible`` is ``no`` only when the runaway guard stopped a step, and the line then names the step (such as
``round 2 setup``, or ``round 3`` for a round that it kept from starting). In ``report.json`` the same is given by
``reproducible`` (true or false) and ``guard`` (null or the step).

Views
~~~~~

Each view has a ``before`` column (the start) and an ``after`` column (the returned round). Counts are pins or
endpoints in violation, and WNS and TNS are in ns. Two of the four views of the example run:

.. code-block:: text

     func_slow
       figure           before  after
       max_slew              0      0
       max_capacitance       2      0
       max_fanout            0      0
       hold_wns (ns)    -0.072  0.000
       hold_tns (ns)    -0.072  0.000
       hold_count            1      0
       setup_wns (ns)   -0.157  0.000
       setup_tns (ns)   -1.801  0.000
       setup_count          24      0

     func_fast
       figure           before  after
       ...
       hold_wns (ns)    -0.079  0.000
       hold_tns (ns)    -0.224  0.000
       hold_count            6      0

The two load misses were read outputs of the descriptor SRAM (78 and 72 fF against 64 fF), and the hold misses were
six SRAM address and data inputs, one of which also missed at the slow corner. The div views had no setup miss to
start with, since the egress runs at 12.8 ns in that mode on the reduced block.

The tables that follow give the cells added, resized and removed per repair kind, the area used per kind against
the budget and the reserve, and the rounds. In the example, 27 cells were added, 27 resized and 5 removed, and the
area grew 0.39% (410.1 um2, of which 32.7 um2 are antenna diodes of the reroute).

The *Rounds* table has one row per round, with round 0 for the start:

.. list-table::
   :header-rows: 1

   * - column
     - meaning
   * - ``edits``
     - cells added, resized and removed in the round
   * - ``router markers``
     - markers that the round's detailed route left
   * - ``returned``
     - ``yes`` on the round whose design and change list the run returned (blank everywhere when the start is
       returned)
   * - ``extract (s)``
     - the extraction after the round's reroute (for round 0, the start's extraction, 0 when every corner has a SPEF
       file)
   * - ``time (s)``
     - starting the view servers on that extraction and timing every view
   * - ``prepare (s)``
     - the wire measurement and the round's set-up
   * - ``electrical (s)``, ``hold (s)``, ``setup (s)``
     - the three repair steps, ``-`` where a step did not run (setup in the last round of a run of two or more)
   * - ``route (s)``
     - the ECO route, with antenna repair
   * - ``total (s)``
     - the round's wall time from its set-up to the end of its timing, which is the sum of the columns before it

In the example, setup repair and the reroute took most of the round:

.. code-block:: text

     round  edits  router markers  returned  extract (s)  time (s)  prepare (s)  electrical (s)  hold (s)  setup (s)  route (s)  total (s)
     0          0               0                      1         6            -               -         -          -          -          -
     1         59               0       yes            2         6            5               4         1         98        109        226

A *Detours* table follows when the final global route of a round sent a rerouted net far round its pins. Each
row gives the net, the round, the length of its global-routing guides and its pin spread, as the specification's
section Detour check defines them, and ``detour_ratio`` and ``detour_min_um`` set the threshold. Before that final
route, the routing step has already routed each detour that the round caused once more with its box freed of the
measured use and the untouched nets of its full cells routed with it (*Retried detours*), and undone the load moves
and single buffers whose nets still detoured (*Undone in the routing step*), with the edit numbers of the change
list. An undo takes the fix that touched the net and every later edit that names its cells, not the other fixes of
its batch, unless the batch was kept with hold delay cells, which then go with the whole batch. A detour on an output port behind a macro is usually inherent: its start route was as long, and it is
listed but not retried. Each round's folder also holds ``lengths.json`` with the guide, pin spread, start and
planned length of every net that the final session measured.

CI's configuration at commit e9b70b5, two rounds, shows each step. The log gives the routing step's counts:

.. code-block:: text

   isonzo: round1: 19 detours in the first global route among 318 nets, 7 of them caused by the round
   isonzo: round1: 1 caused detours after 7 retries
   isonzo: round1: 0 caused detours after 1 undos
   isonzo: round2: 4 detours in the first global route among 42 nets, 0 of them caused by the round

and the report the nets:

.. code-block:: text

   Retried detours

     net              round  guide (um)  guide after retry (um)  pin spread (um)  nets along
     net2780              1      1504.8                   180.0            179.3           0
     net2783              1      1533.6                   208.8            208.2           0
     ...
     isonzo_net_1_30      1       496.8                   151.2            153.7           0

   Undone in the routing step

     net     round   cause  edits          fixes for
     _2943_      1  detour      4  electrical _2943_

Every retried net came back to within a few gcells of its pin spread in the second pass, but the global route of
that pass sent ``_2943_`` round again, so edit 4, its electrical fix, was undone and a check pass of the global
route found no caused detour left. The 13 rows of round 1's *Detours* table are output ports and ``in_ready``,
whose start routes were as long, so none was caused by the round. The change list holds the same decisions ahead of
round 1's edits (``isonzo::retry net2780 292.8575 240.415 309.13 432.245 {}`` and so on, then ``isonzo::undo 4``),
and a replay routes with them without deciding again.

Rebuilt trees and buffer trees
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Two tables cover the trees. *Rebuilt trees* has a row for every net on which the electrical repair planned a
bounded-load or delay-driven tree, with its sinks, the buffers planned, the lower bound and the depth. The lower
bound is :math:`\max(0, \lceil (C_{load} - C_{root}) / C_{bound} \rceil, \lceil (n - F) / (F - 1) \rceil)` for
*n* sinks, fanout limit *F*, the root's own load limit :math:`C_{root}` and the largest buffer's
:math:`C_{bound}`, so a net of eight light sinks has a bound of 0. A count well above the bound points at a plan
worth a look. In the example run one read output of the SRAM is listed:

.. code-block:: text

   net                                      sinks  buffers  lower bound  depth
   u_port\[0\].u_core.descriptor_out\[20\]      1        1            0      1

The stub buffers of ``A_DOUT[18]`` and ``A_DOUT[21]`` are not listed, although each is one buffer in front of
one sink as well.

*Buffer trees* has a row for every fix that touched a tree of at least ``min_leaves`` leaves: the root driver and
net, the round, the leaves, stock cells and depth before, the cells and depth after, the rerouted nets, the lower
bound and whether the rebuild or a local fix was kept. The example run has none, since no tree of the reduced start
misses on the block's constraints. CI's configuration (``tests/cases/ci/eco_reduced.toml``), whose slew limit of
0.38 ns puts misses on the leaf nets of several trees, gives one at commit 86248ed:

.. code-block:: text

   $ python3 -m isonzo run tests/cases/ci/eco_reduced.toml --out $OUT/ci-run --rounds 1
   ...
   isonzo: done in 495 s: 52 violations left; report in $OUT/ci-run/report.txt

   root                                                                               round  leaves  stock cells  depth before  cells after  depth after  rerouted nets  lower bound     kept
   u_egress_reset.rst_n$_DFF_PN0_/Q (egress_rst_n)                                        1     143           22             4           23            -              2            0    local
   u_egress_reset.rst_n$_DFF_PN0_/Q (egress_rst_n)                                        1     143           22             4           22            -              2            0    local
   ...
   isonzo_1_6/X (isonzo_net_1_6)                                                          1      66           10             4           10            3             10            8  rebuild
   u_core_reset.rst_n$_DFF_PN0_/Q (core_rst_n)                                            1     273           45             7           45            -              2            0    local
   ...
   u_ingress\[0\].u_port.state\[1\]$_DFF_PN0_/Q (u_ingress\[0\].u_port.state\[1\])        1      79           12             4           14            3             15           11  rebuild

Of 18 rows, two are rebuilds. The whole tree of ``u_ingress[0].u_port.state[1]`` was rebuilt in round 1, with its
12 stock cells replaced by 14 at depth 3 against a bound of 11, for 15 rerouted nets. The other rebuild replanned
the subtree under ``net2865`` (9 stock cells out, 9 in). Its row names ``isonzo_1_6/X`` as the root, because an
earlier fix in the same round had put the tool's own buffer ``isonzo_1_6`` on the tree's root net ``_3755_``, and
the tool's cells end the walk. A tree gets one row per local fix, so the egress and core reset trees, each with
three violating leaf nets, appear three times, each time fixed by a resize or one buffer for two rerouted nets.
The depth after is not computed for a local fix. The decisions log gives the choice for each tree:

.. code-block:: text

   tree _3755_ (66 leaves, 10 stock cells): local fixes first for 2 violating nets; rebuild under net2865 as the fallback
   electrical net2865 rebuild under net2865: 9 tree cells out, 9 in (9 added, 0 resized, -7.3 um2) kept
   tree u_ingress\[0\].u_port.state\[1\] (79 leaves, 12 stock cells): local fixes first for 1 violating nets; rebuild under u_ingress\[0\].u_port.state\[1\] as the fallback
   electrical u_ingress\[0\].u_port.state\[1\] rebuild under u_ingress\[0\].u_port.state\[1\]: 12 tree cells out, 14 in (14 added, 0 resized, 10.9 um2) kept

Both rebuilds were the fallback, tried after the local resize of the violating net was refused. Of the 52
violations that the round left, 50 are slew misses under the 0.38 ns limit that appeared only at its extraction,
which one round cannot repair, and two are setup endpoints.

The *Critical trees* table has a row for every critical tree tried: its step, the tree as read, the cells and depth
planned, the planner's estimate of the worst critical slack before and after, and the outcome with the rule, view
and figure that refused it. CI's configuration at commit 2e546e3, one round:

.. code-block:: text

   root                                                                               round   step  leaves  critical  stock cells  stock depth  cells  depth  slack before (ns)  slack after (ns)  outcome  refused by
   _6625_/Y (_2799_)                                                                  1      setup      67        67           12            3     11      4             -0.230            -0.024     kept
   _5801_/Y (_1993_)                                                                  1      setup      65        65           14            4     12      4             -0.176             0.223     kept
   u_port\[0\].u_fifo.read_bin\[0\]$_DFFE_PN0P_/Q (u_port\[0\].u_fifo.read_bin\[0\])  1      setup     146       138           31            6      -      -             -0.058                 -  refused  no_gain worst critical slack -0.1155 ns against -0.0580 ns with the stock tree

Remaining violations and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every violation left is listed once per view with its kind, object, value, limit, reason and a detail. Slow-view
setup endpoints below zero are listed as well, since the setup bar is on TNS and leaves some endpoints negative.
Each carries exactly one reason. The examples are from runs at commit 86248ed with one key of ``eco_reduced.toml``
changed as the table says.

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - reason
     - meaning
     - example on the reduced pktbuf
   * - ``not_converged``
     - a fix exists but was not found or not kept within the rounds, or the runaway guard stopped the step. The
       detail gives the last refusal, says that the guard stopped the step first, or says that the miss appeared
       only at the extraction after the last round, with the net's detour where the returned round's global route
       made one
     - with ``search_radius_um = 0.5``, ``func_slow setup u_port[0].u_egress.crc[9]$_DFFE_PN0P_/D -0.05581``:
       "setup repair planned moves on its worst path in round 1; no further move passed acceptance"
   * - ``dont_touch``
     - the net or cell is dont_touch, or every fix needs a dont_touch object edited
     - see dont_touch above
   * - ``area_budget``
     - the area budget is spent
     - with ``area_pct = 0.01`` (a 10.5 um2 budget), ``func_fast hold
       u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[1] -0.02686 0``: "needs 14.5 um2"
   * - ``no_room``
     - no free site within the search radius (three times it for a delay cell)
     - with ``search_radius_um = 0.5``, ``func_fast hold u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[1]
       -0.02698 0``: "no free site near (301.5, 438.6) for sg13g2_dlygate4sd1_1"
   * - ``crowded_channel``
     - free sites exist, but the new wires would take a routing-grid cell above ``congestion_limit``
     - none seen
   * - ``macro_pin``
     - a macro pin's Liberty limit lies below its own table, so no load meets it
     - none, the pktbuf SRAM has no such pin
   * - ``clock_net``
     - a clock net on which a larger driver and load splitting were tried and refused
     - none seen
   * - ``hold_setup_conflict``
     - no pin on the failing hold path has setup room for the delay it needs; the detail gives both figures
     - none seen
   * - ``port_constraint``
     - the violation follows from a port's SDC driver or load
     - none seen

Two things are worth knowing when reading the list. A ``not_converged`` hold or load miss "shown at the extraction
after the last round, whose estimates met it" is one that the round's estimates had met and the reroute did not,
and another round usually clears it. A setup endpoint "not reached" was below the 100 worst endpoints of its view
that setup repair ranks, or the repair stopped at ``setup_trials`` first, and the detail says which.

Replaying the change list
-------------------------

``changes.tcl`` is plain Tcl that OpenROAD sources after ``isonzo/tcl/eco.tcl``. It starts with the SHA-256 of the
start database and brackets each round's edits:

.. code-block:: text

   # Change list generated by isonzo. Source isonzo/tcl/eco.tcl first; replay with 'isonzo replay'.
   isonzo::start e68fb66805afd9331ac4bb4d6e54e7e990a19ef23d445c21f1fbac59b4d97b46
   isonzo::round_begin 1
   isonzo::remove_fill 356.16 154.98 358.08 158.76
   isonzo::insert_cell isonzo_1_2 sg13g2_buf_1 {u_port\[0\].u_core.descriptor_out\[18\]} isonzo_net_1_2 356.16 154.98 MX {{u_port\[0\].u_core.descriptor\[18\]$_DFF_P_/D}}
   ...

Every name and coordinate is explicit, and new cells are named ``isonzo_R_K`` and new nets ``isonzo_net_R_K``
(round R, edit K). ``replay`` takes a clean start, applies each round's lines and runs the same ECO route and
extraction at each ``round_end`` as the run did. It refuses a start whose SHA-256 differs from the one in the list.

.. code-block:: text

   $ python3 -m isonzo replay $OUT/run/changes.tcl --config blocks/pktbuf/eco_reduced.toml --out $OUT/replay
   isonzo validate: 0 errors, 0 warnings and notes (liberty 0.6 s, session 2.2 s, checks 0.1 s, spef 0.0 s, netlist 0.6 s; total 3.5 s)
   isonzo: replay round 1: routed in 90 s with 0 markers, extracted in 1 s
   isonzo: replayed 1 rounds in 98 s

The replay writes the same outputs as a run, with a report that has the ``after`` column only. To check that run
and replay agree, compare the two folders in fresh OpenROAD sessions:

.. code-block:: text

   $ python3 -m isonzo.compare $OUT/run $OUT/replay
   run and replay agree

The comparison covers instances with their masters and placement, nets with their pins, router markers and the
figures of every view (slacks to 1 ps), and it lists what differs otherwise. The replay above, at commit 1686dfd,
routed the same edits in 90 s where the run took 109 s, since the route time follows the machine's load.
``make replay-check`` does both steps on a block's start.

Judging a result
----------------

The report is the tool's own view. A result is judged by other tools in a fresh process against the bars of the
specification:

.. list-table::
   :header-rows: 1

   * - bar
     - measured by
   * - zero max-slew, max-capacitance, max-fanout and hold violations in every view, except listed cases shown to
       be unfixable
     - sign-off's timing group (electrical and slack checks), and the worst-pin counts of
       ``scripts/view_figures.py``
   * - slow-corner setup TNS at most half the start's in each mode, WNS no worse
     - ``scripts/view_figures.py``, a fresh OpenROAD session per view on sign-off's extracted SPEF
   * - cell area growth at most 3%
     - sign-off's placement figure ``cell_area_um2`` against the start's
   * - DRC within the noise of a no-edit rerun, and no marker that the start lacks
     - sign-off's drc on the start, the rerun and the result
   * - logic unchanged
     - sign-off's equiv against the start netlist, and frozen with logic, pins and outline kept
   * - run time under 60 minutes
     - the report's run time

Sign-off exits 1 on any failed check, which a start has by design, so each group is judged from its
``report.json`` by ``scripts/signoff_verdict.py``. A group that did not run, crashed or left a named check out
fails. A start may fail only in the slack and electrical items that the tool repairs, and a result only in setup
items. The frozen check of the logic group compares the result with the start's netlist and requires that the
logic, the pins and the outline are kept.

The timing and area bars are judged by ``scripts/check_bars.py START/views.json RESULT/views.json --signoff
RESULT/timing/report.json`` with either ``--area START/layout/report.json RESULT/layout/report.json`` or
``--no-area REASON``, one of the two and never both. It requires the following:

* zero slew, load and hold misses in every view by the worst-pin counts of ``views.json``, which are needed because
  OpenSTA's violator count takes a load within 1 fF of its limit as met
* sign-off's slew, capacitance, fanout and hold items passed in every view
* in each mode whose slow-corner TNS at the start is negative, a result TNS of at most half of it
* in each mode, a slow-corner WNS no lower than the start's WNS, or than zero where the start's is positive, less
  1 ps of noise
* with ``--area``, a cell area growth of at most 3.0% from the start's to the result's sign-off figure
  ``checks.placement.figures.cell_area_um2.value`` in the layout group's ``report.json``; a report that cannot be
  read, or that lacks the figure or has a start area that is not above zero, is a missed bar

A mode with positive slack at the start may therefore lose slack, as long as it stays positive (div_slow below went
from 0.394 to 0.203 ns and passes), while a mode that starts negative may not get worse. The script prints the
growth as ``area: START um2 to RESULT um2 (+G%)``. With ``--no-area`` it prints ``skipped: cell area (REASON)``,
judges the rest, and its last line ends with ``; cell area skipped`` whatever the verdict, so that a pass without
the area bar never reads as a full one. ``make bars`` passes ``--area`` with the layout reports of ``START_JUDGE``
and ``ECO_JUDGE``; CI judges only the timing group, so its ``make bars`` passes ``--no-area``. The figure can also be
read by hand:

.. code-block:: sh

   python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["checks"]["placement"]["figures"]["cell_area_um2"]["value"])' JUDGE/layout/report.json

This gives 105021.1 um2 on the reduced start and 105431.2 um2 on the example's result (+0.39%), the same as the
tool's own report. The layout group runs under ``make judge`` and ``make judge-eco``, not under ``make
judge-timing``.

Makefile targets
~~~~~~~~~~~~~~~~

The Makefile holds these steps for a block under ``blocks/BLOCK/`` with its sign-off configuration under
``signoff/``. ``CONFIG`` picks ``reduced`` or ``full`` (the default), ``ECO`` names the run's folder under
``build/BLOCK/CONFIG/`` (``eco`` by default) and ``ROUNDS`` the round limit (2). The cores that each target uses
are given under Installing.

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make baseline``
     - the block through the stock flow to routing, fill and extraction, into ``start/``; redone only when the
       flow's inputs change
   * - ``make judge``
     - sign-off's timing, layout, structure and drc groups on the start, each in its own folder and judged by
       ``signoff_verdict.py``, and the per-view figures
   * - ``make rerun``, ``make judge-rerun``
     - the start's detailed route again with another seed, and its drc, for the DRC noise
   * - ``make eco``
     - the tool on the start
   * - ``make judge-eco``
     - the result through the flow's final report and GDS, then every group of ``judge`` and equiv and frozen
   * - ``make judge-timing``, ``make judge-start-timing``, ``make judge-eco-timing``
     - sign-off's timing group, its verdict and the per-view figures alone, on ``LAYOUT`` into ``JUDGE`` with role
       ``JUDGE_ROLE``, or on the start or the result
   * - ``make bars``
     - ``check_bars.py`` on ``START_JUDGE`` and ``ECO_JUDGE``, the area bar from their layout groups
       (``BARS_AREA="--no-area REASON"`` leaves it out and says so)
   * - ``make replay-check``
     - the change list replayed on a clean copy of the start and compared with the run
   * - ``make repro``
     - two runs side by side, each with its own hash seed, and their change lists compared byte for byte
   * - ``make results``
     - ``baseline``, ``judge``, ``rerun``, ``judge-rerun``, ``eco``, ``judge-eco``, ``bars`` and ``replay-check``
       in order, with the placement pictures
   * - ``make test``
     - CI: unit tests, the reduced block through the flow, two rounds of the tool on CI's configuration, replay
       check, sign-off's timing on start and result, integration tests, planted faults and ``make bars``

The judge folders default to ``build/BLOCK/CONFIG/judge-start`` for the start and ``build/BLOCK/CONFIG/judge-ECO``
for the result, and ``make bars`` reads ``START_JUDGE`` and ``ECO_JUDGE``, which default to those two. A result made
elsewhere, such as ``$OUT/run``, is judged by ``make judge-timing`` with ``LAYOUT`` and ``JUDGE`` and then by ``make
bars`` with both folders named. Neither folder then holds a layout group, so the area bar is left out by name:

.. code-block:: sh

   make judge-timing CONFIG=reduced LAYOUT=$OUT/run/final JUDGE=$OUT/judge-run JUDGE_ROLE=result
   make bars CONFIG=reduced START_JUDGE=$OUT/judge-start ECO_JUDGE=$OUT/judge-run \
     BARS_AREA="--no-area 'layout group not run'"

``judge-eco-timing``, ``eco-layout`` and ``judge-eco`` take the run from ``build/BLOCK/CONFIG/ECO/`` only, so for
them the run must be made there (``make eco ECO=NAME``) or linked there.

``make judge-eco`` is the expensive step. On the reduced block with ``CORES=3`` it took 8 minutes, most of it in
the drc group, and ``make judge`` on the start 5.5 minutes.

Sign-off's output
~~~~~~~~~~~~~~~~~

Each group writes its report to ``JUDGE/GROUP/report.json`` and its exit status to ``JUDGE/GROUP.status``. Its
printed output goes to ``JUDGE-GROUP.out`` beside the ``JUDGE`` folder (``$OUT/judge-run-timing.out`` for the
timing group of ``$OUT/judge-run``), and make shows only its last three lines. The last of them is sign-off's own
summary over all of its groups, not the verdict. It reads ``SIGNOFF FAIL`` on a start, whose slack and electrical
checks fail by design, and ``SIGNOFF PARTIAL`` on a result when one group ran, since the others are listed as not
run. Both are expected. The verdict is the line of ``signoff_verdict.py`` that follows.

The sdc check adds a note that ``flow.sdc names blocks/pktbuf/flow/pktbuf.sdc, which the main [[mode]] does not
list``. The flow placed and routed the block with ``pktbuf.sdc``, the one SDC that covers both inputs of the clock
mux, while sign-off times each mode with its own SDC, so the note is expected and the check passes.

Sign-off's DRC markers are KLayout report databases in ``JUDGE/drc/drc/``: ``front.lyrdb`` and ``back.lyrdb`` of
the main deck, and the extra deck's markers. On one or two cores the extra deck writes ``extra.lyrdb``, and on
three or more sign-off splits it into ``extra0.lyrdb`` to ``extra5.lyrdb``. ``make judge`` gives each group all of
``CORES`` and ``make judge-eco`` a third, so the two folders can hold different sets. Compare databases of the same
name, one pair at a time:

.. code-block:: sh

   python3 -m isonzo.compare drc START_JUDGE/drc/drc/front.lyrdb ECO_JUDGE/drc/drc/front.lyrdb

This matches the markers by rule and place and fails on any marker of the result that the start lacks. It exits 2
when a file is missing, as ``extra.lyrdb`` is in a folder that holds the split parts. To pair the extra deck, run
``make judge-drc`` again on one side, so that both ran on fewer than three cores or both on three or more. The
marker count of each side is the ``drc_violations`` figure of ``JUDGE/drc/report.json``.

Example
~~~~~~~

For the example run we pointed ``make judge-timing`` at our own folders, once on the start and once on the
result, at commit 1686dfd:

.. code-block:: text

   $ make judge-timing CONFIG=reduced JUDGE=$OUT/judge-start
   $ make judge-timing CONFIG=reduced LAYOUT=$OUT/run/final JUDGE=$OUT/judge-run JUDGE_ROLE=result

On the start, sign-off's electrical check fails on the two SRAM outputs (77.88 and 71.86 fF against 64 fF) and its
slack check on setup and hold, which the start's role allows:

.. code-block:: text

   SIGNOFF FAIL pktbuf_reduced (not signed off): 6 passed; failed: slack, electrical; not run: lock, design, ...
   ...
   PASS .../judge-start/timing/report.json as a start: corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions

On the result every check of the timing group passes. From ``$OUT/judge-run-timing.out``:

.. code-block:: text

   PASS  parasitics   3 of 3 items passed, 12 s
   PASS  corners      12 of 12 items passed, 12 s
   PASS  electrical   19 of 19 items passed, 12 s
   PASS  slack        42 of 42 items passed, 12 s
   PASS  constrained  19 of 19 items passed, 23 s
   PASS  clocks       22 of 22 items passed, 23 s
   PASS  exceptions   3 of 3 items passed, 23 s
   PASS  sdc          24 of 24 items passed, 23 s
   figures: period_ns=6.4 setup_slack_ns=0.006608 hold_slack_ns=0.019949 timed_endpoints=2950 exceptions=6 excepted_endpoints=708 max_delays_ns=11.8
   SIGNOFF PARTIAL pktbuf_reduced (not signed off): 8 passed; not run: lock, design, ...

Hold and electrical pass at the slow, typical and fast corners of both modes, which includes sign-off's typical
corner that the tool does not time. The bars, among the rows of ``check_bars.py``:

.. code-block:: text

   $ python3 scripts/check_bars.py $OUT/judge-start/views.json $OUT/judge-run/views.json \
       --signoff $OUT/judge-run/timing/report.json
   | view | figure | start | result |
   |---|---|---|---|
   | div_slow | setup_wns | 0.3944 | 0.2027 |
   | div_slow | max_capacitance | 2.0 | 0.0 |
   | func_fast | hold_count | 6.0 | 0.0 |
   | func_slow | setup_wns | -0.1571 | 0.0066 |
   | func_slow | setup_tns | -1.8006 | 0.0 |
   PASS: 0 bars missed or not judged

The sign-off figures agree with the tool's own. func TNS went from -1.80 ns to zero, and div WNS shrank but stayed
positive. With the area growth of 0.39% from the tool's report, the result meets the timing and area bars. The drc,
layout, equiv, frozen and structure groups were not run on this example.

Other checks
~~~~~~~~~~~~

Two scripts check what the bars do not cover. ``scripts/dont_touch_check.py CONFIG START RESULT`` compares every
object that ``[dont_touch]`` lists, and every chain cell and net that the tool derives from them on the start (by
the tool's own code), between the two databases. It fails on any change or on a pattern that matches nothing. It
starts with a warning from OpenROAD's Python mode (``[WARNING ORD-0039] .openroad ignored with -python``), which
can be ignored. On the result of a one-round run on the reduced start (tool at c8ca1e4):

.. code-block:: text

   $ python3 scripts/dont_touch_check.py blocks/pktbuf/eco_reduced.toml build/pktbuf/reduced/start/6_final.odb $OUT/run/final.odb
   [WARNING ORD-0039] .openroad ignored with -python
   kind   pattern                                          objects changed
   cells  u_*_reset.stage$_DFF_PN0_                              6       0
   ...
   cells  (derived buffer chains)                                1       0
   ...
   nets   eg_clk_sel                                             1       0
   nets   (derived buffer chains)                                1       0
   dont_touch check passed: 44 cells and 27 nets listed, 1 cells and 1 nets derived, 0 differences or empty patterns (...)

``scripts/hold_conflicts.py RUN`` reads the decisions logs and the report and tabulates per mode the conflicts
between the fast corner's hold and the slow corner's setup. Each row is then named once more, with its count and
an example or ``did not occur``. It fails on a line that it cannot read:

.. code-block:: text

   $ python3 scripts/hold_conflicts.py $OUT/run
   Hold conflicts between corners in $OUT/run
   rounds: 1 (structured log)

   kind                                                         div        func
   hold trials undone for slow-corner setup                       0           0
   hold pins passed over for slow-corner setup room               0           0
   hold fixes kept upstream of a pin without setup room           0           0
   electrical fixes kept with companion delay cells               0           0
   setup moves undone for opening hold                            0           0
   hold_setup_conflict left in the report                         0           0

   hold trials undone for slow-corner setup: did not occur
   ...
   hold_setup_conflict left in the report: did not occur

On the reduced start every hold fix went in at its endpoint. On the full start three fixes went upstream of SRAM
address pins that had no setup room for the cells (record *pktbuf: dont_touch lists and the hold record between
corners*). Logs written before the structured lines give only part of the table, and the script says which rows it
cannot tell.

Known limits
------------

The README's known-issues list is the full and current one. The limits that a block owner meets most are these:

* The estimate of a net that loses a far load can be tens of picoseconds off at the remaining load, so a hold miss
  may show up only after the reroute. A run that stops after one round can keep misses that its extraction showed,
  since only a later round repairs them. On the reduced start of the drop's RTL, one round on CI's tightened
  constraints left six slew misses at 1.2 ns behind nets that the global router had sent up to eight times their
  estimated length, and CI therefore runs two rounds.
* Sign-off counts load violations with OpenSTA's violator list, which takes a pin less than 1 fF over its limit as
  met. The tool and ``scripts/view_figures.py`` read the worst-pin report instead.
* Sign-off's typical corner is not one of the tool's views, so no margin is kept for it.
* The change list no longer follows the machine's load, but the run time does. On a loaded machine a full-size
  run can pass the hour, and past ``minutes`` the guard stops it and marks it as not reproducible.
* Tree rebuilds have been kept only in one-round runs on the reduced start. A rebuild's price leaves out the hold
  cells that its trial takes, and no full-size run has rebuilt a tree yet.
* The wire map counts wire centre lines only, not vias, pin access or the layers closed over macros, so a grid cell
  near a macro shows more room than the router has. It has refused nothing on the reduced start.
* ``[macro_pin]`` pins are not held to an SDC limit, and the per-sink clock periods have not yet been used in a
  full-size run.

Troubleshooting
---------------

Input errors are printed one per line, ``error: CHECK: message``, and the run exits with status 2 before any edit.
The messages below are real output at commit 86248ed on broken copies of ``eco_reduced.toml``, except the SPEF and
Liberty-limit lines, which are the message text of ``isonzo/validate.py`` with its fields in capitals.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - what to do
   * - ``configuration: PATH: [guard] unknown key 'hold'``
     - fix the spelling. Every section and key is listed under Run configuration
   * - ``configuration: PATH: [design] missing key 'top'``, ``PATH: missing section [design]``, ``PATH: no
       [[corner]] given``
     - add the key or section. ``[[corner]]`` and ``[[mode]]`` are arrays of tables, written with double brackets
   * - ``configuration: PATH: no corner has role 'fast'``
     - give one corner ``role = "fast"`` and one ``role = "slow"``
   * - ``configuration: PATH: [budget] rounds: must be a whole number of at least 1``
     - a count must be an integer of 1 or more, a fraction lie in (0, 1], a positive key be above zero. Note that
       ``max_passes = 0`` is refused, so leave the key out for the router's own limit
   * - ``configuration: PATH: [corner 1] liberty: environment variable $PDK_ROOT is not set (in '...')``
     - set ``PDK_ROOT`` and ``FLOW_HOME`` as under Installing
   * - ``configuration: PATH: [extraction] tech_lef: environment variable $FLOW_HOME is not set (in
       '$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef')``
     - set ``FLOW_HOME``, or give ``tech_lef`` a path. This comes even when every other path is absolute
   * - ``configuration: PATH: design.netlist names .../6_final.vv, which does not exist``
     - fix the path. Relative paths are taken from the configuration's folder
   * - ``files: FILE: file is empty (corner fast liberty)``, then ``files: FILE: OpenROAD cannot read this Liberty
       file (corner fast): [ERROR STA-0164] ... syntax error``
     - point the key at the real file. Every check that needs the corner's cells fails after it, so one empty file
       gives a long list of ``[cells]`` and ``liberty_coverage`` errors
   * - ``liberty_coverage: master sg13g2_a21o_1 (43 instances, e.g. _4505_) has no Liberty cell in corner fast
       (...)``
     - add the Liberty file that holds the master to that corner's list
   * - ``configuration: PATH: [cells] buffers names sg13g2_buf_32, which no Liberty file of corner slow has``
     - name only masters of the kit in ``[cells]``, and only one-input buffers, inverters and delay cells
   * - ``configuration: PATH: [route] max_layer Metal7 is not a routing layer of the technology``
     - use the technology's layer names (``Metal1`` to ``Metal5``, ``TopMetal1``, ``TopMetal2``)
   * - ``configuration: PATH: design.top is pktbuf_top but the database block is pktbuf``, with ``netlist: FILE: no
       module pktbuf_top``
     - set ``top`` to the database's block name
   * - ``sdc: FILE:2: port 'in_vld' not found. (STA-0366, in 'set_false_path -from [get_ports in_vld]', mode
       func)``
     - an SDC command matches nothing. Fix the name, since a constraint that silently drops would change the timing
   * - ``spef_names: FILE: routed net NET has no *D_NET``, ``FILE: *D_NET NET names a net that the database lacks``
     - the SPEF was extracted from another database. Extract it again or leave ``spef`` out
   * - ``netlist: FILE: instance place2210 is sg13g2_buf_4 in the netlist and sg13g2_buf_2 in the database``
     - the netlist was not written from this database. Write it again with ``write_verilog``
   * - ``netlist: FILE: unexpected character '*'``
     - the netlist is not structural (here the synthesis netlist, with attributes). Use the flow's ``6_final.v``
   * - ``liberty_limits: FILE: MASTER/PIN: max_capacitance ... lies below the first load index ... of its own tables
       (corner C); no load can meet it on a cell the tool may use or size``
     - a standard cell that the design or a cell list uses has a broken limit. Use a corrected Liberty file, or take
       the master out of the cell lists when the design does not use it
   * - ``files: DB (design.db) lies inside the output folder OUT; choose another folder so that no input is
       written``
     - use an output folder outside the start's folder
   * - ``configuration: --rounds must be at least 1, not 0``
     - give at least one round
   * - ``files: CHANGES: change list not found``, ``CHANGES was made on another start database: it names SHA, and
       DB is SHA``
     - replay with the change list's own start. Its SHA-256 is on the second line
   * - ``_4828_/A drives the root net of no buffer tree`` (``plan --tree`` at commit dbe3df6)
     - ``--tree`` takes the root driver pin (``inst/pin``, here ``_4828_/Y``) or input port of a tree. Each row of
       ``plan.txt`` names it before the root net

A ``validate`` warning does not stop the run. Some failures are not input errors and exit with status 1:

* ``session: DB: the SDC, SPEF, netlist and coverage checks did not run: /nonexistent/openroad: OpenROAD
  executable not found on PATH`` (or ``... not found`` for a path given with ``--openroad``). Put ``openroad`` on
  ``PATH`` or pass ``--openroad`` before the command. A session that crashes or times out gives the same line with the last lines of its log, which
  ``--workdir`` keeps.
* ``round N failed: ...``. A routing, extraction or view-server step failed. The run returns the best round so
  far, and ``roundN/`` holds the logs.
* A round left with router markers is kept, and the next round's reroute works on them. The returned round is a
  clean one where any exists. If the returned round still has markers, the run exits with 1, and the route log
  in ``roundN/`` names them.
* ``runaway guard: the run passed M minutes in STEP, which stops there; the result is not reproducible``. The run
  finishes with what it has, and the report says so. Rerun on a quieter machine, or raise ``minutes``.
* ``isonzo: tool error: ...`` with a traceback. Anything else is a tool error, and the traceback is worth keeping.
