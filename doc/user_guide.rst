isonzo user guide
=================

isonzo picks up a block where the stock flow stops. The block has been placed, routed, filled and extracted, and
the flow's own repair steps have run on estimated parasitics. The tool repairs what they left: max-slew,
max-capacitance, max-fanout and hold violations in every view, and slow-corner setup TNS. A view is one SDC mode
timed at one corner, so our blocks with two modes and two corners have four.

The tool works in rounds. A round times every view from a fresh extraction, plans fixes, and keeps a fix only when
all the views accept it. It then places the new cells, reroutes the nets whose pins changed and extracts again.
Nothing from an earlier round's timing is trusted in the next, because the router also moves nets that nobody
edited. At the end the tool returns the best round, a change list that replays on a clean copy of the start, and
a report that gives a reason for every violation it leaves. The rules behind each step are in the *isonzo
specification*. This guide shows how to run the tool on a block and how to read what it gives back.

What it changes
---------------

Every edit is one line of the change list, and there are five kinds:

* a buffer, inverter or delay cell placed on free sites near the planned point (fill counts as free), driving some
  of the loads of a net
* a cell resized to another master of its footprint family
* a buffer removed, with its loads moved back to its input net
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
numpy. The tests also need pytest. From a checkout,

.. code-block:: sh

   python3 -m pip install -e .

installs the ``isonzo`` command. ``python3 -m isonzo`` runs the same code from the checkout without installing,
and the Makefile uses that form. The examples below use it too, run from the top of the checkout, with ``$OUT`` a
scratch folder outside it in place of the absolute path that the tool prints.

.. list-table::
   :header-rows: 1

   * - needed
     - what for
   * - ``openroad`` on ``PATH`` (or ``isonzo --openroad EXE COMMAND ...``)
     - the validation session, one view server per view, extraction with OpenRCX, the ECO route and the replay
   * - ``FLOW_HOME``
     - the ORFS ``flow`` folder. The extraction reads the via resistances from
       ``$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef`` in every round, so ``time``, ``run`` and ``replay``
       fail without it. The pktbuf configurations also take the standard-cell Liberty files from there
   * - ``PDK_ROOT``
     - the ihp-sg13g2 kit, for the SRAM Liberty files and the OpenRCX rules (the default of ``[extraction] rules``)
   * - ``signoff``, ``klayout``, ``yosys``
     - only for the make targets that build a start and judge a result, not for the tool itself

Any ``$NAME`` or ``${NAME}`` in a path of the run configuration is expanded from the environment, and an unset
variable is an input error. The view servers are single-threaded OpenROAD processes, one per view, and the routing
session uses ``[route] threads``. On our 15-core machine one round on the reduced pktbuf takes about four minutes.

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
those of ``isonzo/config.py`` at commit 556b041, and a key marked *required* has none.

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
     - ``slow`` (setup and electrical) or ``fast`` (hold and electrical); each role needs at least one corner
   * -
     - ``liberty``
     - required
     - the Liberty files of the corner, standard cells and macros
   * -
     - ``spef``
     - none
     - the start's SPEF of this corner; the tool extracts the start where it is missing
   * -
     - ``capacitance_scale``
     - 1.0
     - factor on the extracted capacitance, to match sign-off's RC corner (1.12 slow and 0.88 fast for pktbuf)
   * - ``[[mode]]``
     - ``name``, ``sdc``
     - required
     - one table per mode, with the mode's own SDC
   * - ``[extraction]``
     - ``rules``
     - ``$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules``
     - OpenRCX rules
   * - ``[dont_touch]``
     - ``nets``, ``cells``
     - empty
     - glob patterns on database names, see below
   * - ``[macro_pin]``
     - ``pins``
     - empty
     - ``MASTER/PIN`` glob patterns for macro pins whose Liberty limit no load can meet, see below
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
     - delay cells for hold
   * -
     - ``fill``
     - ``sg13g2_fill_1``, ``sg13g2_fill_2``
     - fill masters, whose sites count as free
   * -
     - ``dont_use``
     - empty
     - glob patterns on masters that the tool must not use, besides those with Liberty ``dont_use``
   * - ``[budget]``
     - ``area_pct``
     - 3.0
     - cell area growth allowed over the start, in percent
   * -
     - ``reserve_fraction``
     - 0.2
     - share of the area budget kept for the last round's electrical and hold repairs
   * -
     - ``rounds``
     - 2
     - round limit (``--rounds`` overrides it)
   * -
     - ``setup_trials``
     - 800
     - setup trials per round (not read at commit 556b041, see Budgets and round limits)
   * -
     - ``minutes``
     - 120
     - wall-time guard, see Budgets and round limits
   * - ``[trees]``
     - ``min_leaves``
     - 64
     - smallest buffer tree that is rebuilt as a tree (not read at commit 556b041, see Buffer trees)
   * -
     - ``reroute_cap``
     - 200
     - nets that tree rebuilds may reroute in one round (not read at commit 556b041)
   * - ``[guard]``
     - ``slew_fraction``, ``capacitance_fraction``
     - 0.90, 0.90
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
     - 40
     - how far from the planned point a new cell may go (three times this for a delay cell)
   * -
     - ``crowded_channel_um``
     - 60
     - channels between macros narrower than this count as crowded, and new cells and planned wires keep out
   * -
     - ``congestion_limit``
     - 0.90
     - share of a routing-grid cell's capacity that an edit's new wires may fill (not read at commit 556b041)
   * - ``[route]``
     - ``min_layer``, ``max_layer``
     - ``Metal2``, ``Metal5``
     - layer range of the ECO route
   * -
     - ``layer_adjustments``
     - Metal2 0.65, Metal3 0.5, Metal4 0.15, Metal5 0.15
     - the flow's global-routing layer adjustments, repeated for the reroute
   * -
     - ``antenna_cell``
     - ``sg13g2_antennanp``
     - diode master for the antenna repair
   * -
     - ``threads``
     - 12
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
     - the router's own limit
     - detailed-router passes per round (must be 1 or more when given)

The specification's example configuration names the same keys. Where the code at commit 556b041 does not yet
act on a key as the specification says, the sections below say so.

dont_touch
~~~~~~~~~~

A net or cell is dont_touch when the database marks it, when an SDC sets ``set_dont_touch`` on it, or when a
pattern under ``[dont_touch]`` matches its name. Typical entries are synchronizer flops and the nets between them,
reset synchronizers and hand-built clock dividers and muxes. A violation on such an object is not repaired and is
reported with reason ``dont_touch``.

The patterns are Tcl globs (``*``, ``?`` and ``[...]``), matched against the names as the database spells them.
Bus and array brackets are escaped there (``u_port\[0\].u_core.descriptor_out\[20\]``), and a bracket in a pattern
opens a character class. Cover brackets with ``*`` instead:

.. code-block:: toml

   [dont_touch]
   nets = ["u_port*0*.u_core.descriptor_out*2[01]*"]

``validate`` warns about a pattern that matches nothing:

.. code-block:: text

   warning: configuration: .../dont_touch.toml: [dont_touch] cells pattern 'u_port[0].u_core.u_desc_sram' matches nothing in the database

Note that ``validate`` matches against the names with the escapes removed, while the view servers match the
escaped names. A ``?`` in place of a bracket therefore passes ``validate`` and marks nothing: with
``nets = ["u_port?0?.u_core.descriptor_out?20?"]`` the reduced pktbuf validates cleanly, yet its
``A_DOUT[20]`` load miss is still reported as ``not_converged`` and not as ``dont_touch``. Check the reasons in
the report of a ``time`` run after adding patterns.

Macro-pin limits
~~~~~~~~~~~~~~~~

Some macro views give a pin a ``max_capacitance`` below the first load index of its own tables, or a
``max_transition`` below the first slew index, so no load can ever meet it. ``validate`` flags every such limit.
On a standard cell it is an error, since the tool could not meet it on a cell that it sizes. On a macro it is a
warning, and the pin's violations are reported as ``macro_pin`` and kept out of the repair queue. A violation at a
macro pin whose limit is sound is repaired on the net side, like any other.

``[macro_pin] pins`` takes ``MASTER/PIN`` patterns (``RM_IHPSG13_1P_*/A_DOUT*``). The specification holds a listed
pin to the limit that the SDC sets for it, and ``validate`` then prints a note in place of the warning. At commit
556b041 the tool does not do so yet, and every flagged macro pin is reported as ``macro_pin`` whether it is listed
or not. The SRAM that pktbuf uses has no such pin, so ``validate`` prints no warning on either pktbuf configuration.

Guard bands
~~~~~~~~~~~

Fixes are planned against targets inside the limits, so that a fix that passes in the tool also passes sign-off
after the next extraction. A new tree keeps every sink's slew below ``slew_fraction`` of the pin's own limit and
every driver's load below ``capacitance_fraction`` of its ``max_capacitance``. Hold is fixed to ``hold_ns``
above zero, and endpoints below half of it are repair targets. A trial may not take an endpoint that it does not
target below that half.

On the unedited reduced pktbuf the tool's extraction and timing equal sign-off's to the printed digit, so the bands
only have to cover the estimates of edited nets against the next extraction. Those estimates missed by up to about
30 ps of hold at SRAM inputs, so ``eco_reduced.toml`` sets ``hold_ns = 0.04`` and ``eco_full.toml`` sets 0.06 ns.
Raise ``hold_ns`` if hold misses show up only at the extraction after a round. The last round widens the slew and
capacitance bands by the gap that the round before showed between its estimates and its extraction, down to no
less than 0.6.

Budgets and round limits
~~~~~~~~~~~~~~~~~~~~~~~~

Cell area (fill, tap and decap excluded, antenna diodes included) may grow by ``area_pct`` over the start.
Electrical and hold repairs take what they need first, setup takes the rest less ``reserve_fraction`` of the
budget, and removed buffers are credited back. When a fix does not fit, its violation is reported as
``area_budget``.

``rounds`` limits the rounds. The run stops earlier when no view has a fixable electrical or hold violation and
the last round gained less than 1% of the start's slow-view TNS. With two rounds or more, the last round repairs
only electrical and hold violations. The first round usually does most of the work, and the second clears what
showed up only at the first round's extraction.

The specification makes every step budget a count, so that the same inputs give the same change list on any
machine, with ``minutes`` as a guard against a runaway run only. The code at commit 556b041 is not there yet:

* setup repair stops after 800 trials, a constant in the code, and ``setup_trials`` has no effect
* setup repair also stops after 1,200 s in a round
* ``minutes`` sets a planning deadline for each round (half of the time left in round 1), and a round is not
  started when the round before took longer than the time left

On a loaded machine the time limits bind first and the result depends on the load. Runs I and J of the full pktbuf
reached the 800 trials in 869 and 901 s on an idle machine.

Buffer trees
~~~~~~~~~~~~

The stock flow hands over its high-fanout nets already buffered, so no single net has hundreds of sinks. The
specification therefore reads buffer trees: from a root driver down through buffers and inverters (by Liberty
function) to the leaves. A tree with at least ``min_leaves`` leaves and a slew, capacitance or fanout violation
on one of its nets is a rebuild candidate. The planner walks up from the violating net and rebuilds the smallest
subtree whose rebuild meets the bounds and reroutes fewer nets than the local fixes would, with cells as the second measure and a tie
going to the local fixes. Whole-tree rebuilds happen in round 1 only, and the rebuilds of one round reroute at most
``reroute_cap`` nets in all. The cap of 200 comes from the reroute rate of run J on the full pktbuf (0.73 s a net),
which keeps round 1's reroute near ten minutes.

The ``[trees]`` keys are accepted at commit 556b041 but nothing reads them yet, since the tree rebuild is being
added. Until then every violating net is repaired on its own, and stock buffers on a rebuilt net stay as loads.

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
at commit 556b041:

.. code-block:: text

   $ python3 -m isonzo validate blocks/pktbuf/eco_reduced.toml
   isonzo validate: 0 errors, 0 warnings and notes (liberty 0.4 s, session 1.3 s, checks 0.0 s, spef 0.0 s, netlist 0.3 s; total 2.0 s)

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
   isonzo validate: 0 errors, 0 warnings and notes (...)
   isonzo: timed 4 views in 4 s; report in $OUT/time/report.txt

Its report has the ``before`` column only. Every violation in it carries ``not_converged`` with the detail that a
run gives to a miss found at its last extraction, which here just means "not repaired yet". Slow-view setup
endpoints are not listed.

run
~~~

``run`` validates, times the start, runs the rounds and writes every output. ``--rounds N`` overrides
``[budget] rounds``, and CI runs one round on the reduced block:

.. code-block:: text

   $ python3 -m isonzo run blocks/pktbuf/eco_reduced.toml --out $OUT/run --rounds 1
   isonzo validate: 0 errors, 0 warnings and notes (...)
   isonzo: start: func_slow slew 0 cap 2 fanout 0 hold 1 setup -0.157/-1.80; func_fast slew 0 cap 0 fanout 0 hold 6 setup 0.000/0.00; ...
   isonzo: round 1: setup repair passed over 694 moves whose endpoints already met setup
   isonzo: round 1: 84 fixes kept, 134 change-list lines, func_slow slew 0 cap 0 fanout 0 hold 0 setup -0.020/-0.02; ...
   isonzo: round 1: routed in 137 s with 0 markers, extracted in 4 s
   isonzo: round 1: after extraction func_slow slew 0 cap 0 fanout 0 hold 0 setup -0.012/-0.02; ...; cell area 105356.8 um2
   isonzo: returning round 1
   isonzo: done in 236 s: 2 violations left; report in $OUT/run/report.txt

This run, at commit 556b041 on a machine shared with other runs, is the example of the sections that follow. The
line after the trials gives the round's own estimate, and the line after the extraction the figures that count.
Where the two differ, the estimates of edited nets were off, which is what the guard bands are for.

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
   * - ``roundN/``
     - per round: ``decisions.log`` (every trial, kept or undone, with the refusal), the round's change-list lines,
       the routing script and log, the SPEF and the view servers' files
   * - ``validate/``
     - the validation session's files and log

``decisions.log`` is where to look when a fix was expected and not kept. Each line gives the repair kind, the
object, the edit and its outcome:

.. code-block:: text

   hold u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[0] sg13g2_dlygate4sd1_1 (1 added, 0 resized, 14.5 um2) kept
   setup net3318 rebuffer3319 (sg13g2_buf_8) removed (0 added, 0 resized, -23.6 um2) undone: setup: func_slow WNS -0.146 to -0.328; ...

plan
~~~~

``isonzo plan CONFIG [--tree PIN] --out DIR`` validates the inputs, times every view and plans the rebuild of a
whole buffer tree without any edit. ``PIN`` names the tree's root driver (``inst/pin``) or input port. Without
``--tree`` every tree of at least ``min_leaves`` leaves is planned. ``plan.json`` and ``plan.txt`` hold one entry
per tree: the root driver and net, the leaves, stock cells and depth as read from the database, the slow-corner
worst slew and load against their limits, the nets with a violation in any view, and the plan (cells, depth, lower
bound, worst estimated slew in ns, rerouted nets) or the planner's reason for giving up. It is the way to see what a
rebuild would cost before a run decides.

The ``plan`` command is not part of commit 556b041. Its example will be filled from the release run.

replay
~~~~~~

``replay`` applies a change list to a clean copy of the start and is described under Replaying the change list.

Reading the report
------------------

``report.txt`` gives the same figures as ``report.json``, as tables. The figures in it are the tool's own, from
its last extraction. They are good for following a run, but the bars are judged by other tools in a fresh process
(see Judging a result).

Views
~~~~~

Each view has a ``before`` column (the start) and an ``after`` column (the returned round). Counts are pins or
endpoints in violation, and WNS and TNS are in ns. Two of the four views of the example run:

.. code-block:: text

     func_slow
       figure           before   after
       max_slew              0       0
       max_capacitance       2       0
       max_fanout            0       0
       hold_wns (ns)    -0.072   0.000
       hold_tns (ns)    -0.072   0.000
       hold_count            1       0
       setup_wns (ns)   -0.157  -0.012
       setup_tns (ns)   -1.801  -0.024
       setup_count          24       2

     func_fast
       figure           before  after
       max_capacitance       0      0
       hold_wns (ns)    -0.079  0.000
       hold_tns (ns)    -0.224  0.000
       hold_count            6      0
       ...

The two load misses were read outputs of the descriptor SRAM (78 and 72 fF against 64 fF), and the hold misses were
six SRAM address and data inputs, one of which also missed at the slow corner. Setup TNS at func_slow fell from
-1.801 to -0.024 ns. The div views had no setup miss to start with, since the egress runs at 12.8 ns in that mode on
the reduced block.

The tables that follow give the cells added, resized and removed per repair kind, the area used per kind against
the budget and the reserve, and one row per round with its edits, router markers and the seconds of each step. In
the example, 23 cells were added, 27 resized and 5 removed, and the area grew 0.32% (335.7 um2, of which 16.3 um2
are antenna diodes of the reroute). Setup repair took 81 s and the reroute 137 s of the 230 s round.

Rebuilt trees
~~~~~~~~~~~~~

Every net that the electrical repair rebuilt gets a row with its sinks, the buffers planned, the lower bound and
the depth. The lower bound is
:math:`\max(\lceil C_{load} / C_{bound} \rceil, \lceil (n - F) / (F - 1) \rceil)` for *n* sinks and fanout limit
*F*, and a count well above it points at a plan worth a look. In the example three SRAM read outputs each got
one buffer in front of one of their loads:

.. code-block:: text

   net                                      sinks  buffers  lower bound  depth
   u_port\[0\].u_core.descriptor_out\[20\]      1        1            1      1
   u_port\[0\].u_core.descriptor_out\[18\]      1        1            1      1
   u_port\[0\].u_core.descriptor_out\[21\]      1        1            1      1

The specification adds, per touched buffer tree, the root, the leaves, stock cells and depth before, the cells and
depth after, the rerouted nets, whether the rebuild or the local fixes were kept, and the round. These come with
the buffer-tree rebuild, and the example will be filled from the release run.

Remaining violations and their reasons
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every violation left is listed once per view with its kind, object, value, limit, reason and a detail. Slow-view
setup endpoints below zero are listed as well, since the setup bar is on TNS and leaves some endpoints negative.
Each carries exactly one reason:

.. list-table::
   :header-rows: 1
   :widths: 18 40 42

   * - reason
     - meaning
     - example on the reduced pktbuf (commit 556b041)
   * - ``not_converged``
     - a fix exists but was not found or not kept within the rounds; the detail gives the last refusal, or says that
       the miss appeared only at the extraction after the last round
     - ``func_slow setup u_port[0].u_egress.crc[22]$_DFFE_PN0P_/D -0.012``: "setup repair planned moves on its
       worst path in round 1; no further move passed acceptance"
   * - ``dont_touch``
     - the net or cell is dont_touch, or every fix needs a dont_touch object edited
     - with the nets pattern above, ``time`` gives ``func_slow max_capacitance
       u_port\[0\].u_core.u_desc_sram/A_DOUT[20] 0.07788 0.064``: "net
       u_port\[0\].u_core.descriptor_out\[20\] is dont_touch"
   * - ``area_budget``
     - the area budget is spent
     - with ``area_pct = 0.01`` (a 10.5 um2 budget), ``run`` gives ``func_fast hold
       u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[1] -0.02685 0``: "needs 14.5 um2"
   * - ``no_room``
     - no free site within the search radius (three times it for a delay cell)
     - with ``search_radius_um = 0.5``, ``run`` gives ``func_fast hold
       u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[1] -0.02698 0``: "no free site near (301.5, 438.6) for
       sg13g2_dlygate4sd1_1"
   * - ``macro_pin``
     - a macro pin's Liberty limit lies below its own table, so no load meets it
     - none, the pktbuf SRAM has no such pin
   * - ``clock_net``
     - a clock net on which a larger driver and load splitting were tried and refused
     - none seen
   * - ``crowded_channel``
     - the only free sites near the planned point lie in a channel between macros narrower than
       ``crowded_channel_um``
     - none seen
   * - ``hold_setup_conflict``
     - no pin on the failing hold path has setup room for the delay it needs; the detail gives both figures
     - none seen
   * - ``port_constraint``
     - the violation follows from a port's SDC driver or load
     - none seen

Two things are worth knowing when reading the list. A ``not_converged`` hold or load miss "shown at the extraction
after the last round, whose estimates met it" is one that the round's estimates had met and the reroute did not, and
another round usually clears it. A setup endpoint "not reached" was below the 100 worst endpoints of its view that
setup repair ranks, or the repair stopped at its limit first, and the detail says which.

Replaying the change list
-------------------------

``changes.tcl`` is plain Tcl that OpenROAD sources after ``isonzo/tcl/eco.tcl``. It starts with the SHA-256 of the
start database and brackets each round's edits:

.. code-block:: text

   # Change list generated by isonzo. Source isonzo/tcl/eco.tcl first; replay with 'isonzo replay'.
   isonzo::start e68fb66805afd9331ac4bb4d6e54e7e990a19ef23d445c21f1fbac59b4d97b46
   isonzo::round_begin 1
   isonzo::remove_fill 207.36 154.98 209.28 158.76
   isonzo::insert_cell isonzo_1_1 sg13g2_buf_1 {u_port\[0\].u_core.descriptor_out\[20\]} isonzo_net_1_1 207.36 154.98 MX {{u_port\[0\].u_core.descriptor\[20\]$_DFF_P_/D}}
   isonzo::insert_cell isonzo_1_4 sg13g2_dlygate4sd1_1 net2917 isonzo_net_1_4 300 423.36 R0 {{u_port\[0\].u_core.u_data_bank\[0\].u_sram/A_ADDR[0]}}
   ...

Every name and coordinate is explicit, and new cells are named ``isonzo_R_K`` and new nets ``isonzo_net_R_K``
(round R, edit K). ``replay`` takes a clean start, applies each round's lines and runs the same ECO route and
extraction at each ``round_end`` as the run did. It refuses a start whose SHA-256 differs from the one in the list.

.. code-block:: text

   $ python3 -m isonzo replay $OUT/run/changes.tcl --config blocks/pktbuf/eco_reduced.toml \
       --out $OUT/replay
   isonzo validate: 0 errors, 0 warnings and notes (...)
   isonzo: replay round 1: routed in 300 s with 0 markers, extracted in 2 s
   isonzo: replayed 1 rounds in 309 s

The replay writes the same outputs as a run, with a report that has the ``after`` column only. To check that run
and replay agree, compare the two folders in fresh OpenROAD sessions:

.. code-block:: text

   $ python3 -m isonzo.compare $OUT/run $OUT/replay
   run and replay agree

The comparison covers instances with their masters and placement, nets with their pins, router markers and the
figures of every view (slacks to 1 ps), and it lists what differs otherwise. The replay above ran on a busier
machine and routed the same edits in 300 s where the run took 137 s, with the same result. ``make replay-check``
does both steps on a block's start.

Judging a result
----------------

The report is the tool's own view. A result is judged by other tools in a fresh process, on the flow's final
report and GDS of the result, against the bars of the specification:

.. list-table::
   :header-rows: 1

   * - bar
     - measured by
   * - zero max-slew, max-capacitance, max-fanout and hold violations in every view, except listed cases shown to
       be unfixable
     - sign-off's timing group (electrical and slack checks)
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

The Makefile holds these steps for a block under ``blocks/BLOCK/`` with its sign-off configuration under
``signoff/``. ``CONFIG`` picks ``reduced`` or ``full`` (the default), ``ECO`` names the run's folder under
``build/BLOCK/CONFIG/`` (``eco`` by default) and ``ROUNDS`` the round limit (2).

.. list-table::
   :header-rows: 1

   * - target
     - what it does
   * - ``make baseline``
     - the block through the stock flow to routing, fill and extraction, into ``start/``; redone only when the
       flow's inputs change
   * - ``make judge``
     - sign-off's timing, layout, structure and drc groups on the start, each in its own folder, and the per-view
       figures
   * - ``make rerun``, ``make judge-rerun``
     - the start's detailed route again with another seed, and its drc, for the DRC noise
   * - ``make eco``
     - the tool on the start
   * - ``make judge-eco``
     - the result through the flow's final report and GDS, then every group of ``judge`` and equiv and frozen
   * - ``make judge-start-timing``, ``make judge-eco-timing``
     - sign-off's timing group and the per-view figures alone, on the start or the result
   * - ``make replay-check``
     - the change list replayed on a clean copy of the start and compared with the run
   * - ``make results``
     - all of the above in order, with the placement pictures
   * - ``make test``
     - CI: unit tests, the reduced block through the flow, one round of the tool, replay check, sign-off's timing
       on start and result, integration tests and planted faults

``scripts/compare_views.py START.json RESULT.json`` sets the per-view figures of the start and the result side by
side and fails when any count, WNS or TNS got worse. ``python3 -m isonzo.compare drc START.lyrdb RESULT.lyrdb``
matches the DRC markers of two results by rule and place. ``scripts/view_figures.py`` carries the pktbuf SRAM's
Liberty files, SDC and modes as its defaults, so another block needs its own corner list there.

A result passes when sign-off's electrical and hold checks pass in every mode and corner, the TNS cut holds in
each slow view with WNS no worse, the area is within budget, the drc shows no new marker, and the layout, equiv,
frozen and structure groups pass. Sign-off's slack check still fails on the setup endpoints that are left, which
is expected.

For the example run we pointed the steps of ``make judge-start-timing`` and ``make judge-eco-timing`` at our own
folders:

.. code-block:: text

   $ make judge-timing CONFIG=reduced JUDGE=$OUT/judge-start
   $ make judge-timing CONFIG=reduced LAYOUT=$OUT/run/final JUDGE=$OUT/judge-run

On the start, sign-off's electrical check fails on the two SRAM outputs (77.88 and 71.86 fF against 64 fF) and
its slack check on setup and hold. On the result it reads:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 40 s
   PASS  parasitics   3 of 3 items passed, 40 s
   PASS  corners      12 of 12 items passed, 41 s
   FAIL  slack        41 of 42 items passed, 41 s
           fail setup/func/slow_1p08V_125C: -0.012003 ns (at least 0), u_port[0].u_fifo.read_bin[1]$_DFFE_PN0P_/Q to u_port[0].u_egress.crc[22]$_DFFE_PN0P_/D; 2 of 895 endpoints miss, by 0.02391 ns in all

Hold passes at the slow, typical and fast corners of both modes, which includes sign-off's typical corner that the
tool does not time. ``scripts/compare_views.py`` on the two ``views.json`` files then gives, among its rows:

.. code-block:: text

   | func_fast | hold_count | 6 | 0 |
   | func_fast | hold_wns | -0.0786 | 0.02 |
   | func_slow | max_capacitance | 2 | 0 |
   | func_slow | setup_wns | -0.1571 | -0.012 |
   | func_slow | setup_tns | -1.8006 | -0.0239 |
   PASS: 0 figures worse than the start

The sign-off figures equal the tool's own to the printed digit. func TNS fell by 98.7% with WNS better, and the
area grew 0.32%, so the result meets the bars that these checks cover. The drc, layout, equiv, frozen and
structure groups were not run on this example.

Known limits
------------

The README's known-issues list is the full and current one. The limits that a block owner meets most are these:

* The estimate of a net that loses a far load can be tens of picoseconds off at the remaining load, so a hold miss
  may show up only after the reroute. In the full-size runs I and J a second round cleared such misses.
* Sign-off counts load violations with OpenSTA's violator list, which takes a pin less than 1 fF over its limit as
  met. The tool and ``scripts/view_figures.py`` read the worst-pin report instead.
* Sign-off's typical corner is not one of the tool's views, so no margin is kept for it.
* A run that stops after one round can keep misses that its extraction showed, since only a later round repairs
  them.
* Setup gains depend on the machine's load, because setup repair also stops on time.
* The room search ignores the measured wire use, ``[macro_pin]`` pins are not held to an SDC limit, and the
  criticality margin uses the fastest clock's period.
* The buffer-tree rebuild, the ``plan`` command and the ``[trees]`` keys are not in the tool yet.

Troubleshooting
---------------

Input errors are printed one per line, ``error: CHECK: message``, and the run exits with status 2 before any edit.
The messages below are real output on broken copies of ``eco_reduced.toml`` at commit 556b041, or the message text
from ``isonzo/config.py``, ``isonzo/validate.py`` and ``isonzo/cli.py`` with its fields in capitals.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - message
     - what to do
   * - ``PATH: [guard] unknown key 'hold'``
     - fix the spelling; every section and key is listed under Run configuration
   * - ``PATH: [SECTION] missing key 'KEY'``, ``PATH: missing section [design]``, ``PATH: no [[corner]] given``
     - add the key or section; ``[[corner]]`` and ``[[mode]]`` are arrays of tables, written with double brackets
   * - ``PATH: no corner has role 'fast'``
     - give one corner ``role = "fast"`` and one ``role = "slow"``
   * - ``PATH: [SECTION] KEY: must be a whole number of at least 1`` (and the other kind messages)
     - a count must be an integer of 1 or more, a fraction lie in (0, 1], a limit be above zero; note that
       ``max_passes = 0`` is refused, so leave the key out for the router's own limit
   * - ``PATH: [corner 1] liberty: environment variable $PDK_ROOT is not set (in '...')``
     - set ``PDK_ROOT`` and ``FLOW_HOME`` as under Installing
   * - ``PATH: design.netlist names .../6_final.vv, which does not exist``
     - fix the path; relative paths are taken from the configuration's folder
   * - ``files: FILE: file is empty (corner fast liberty)``, ``not a regular file``, ``file not readable``
     - point the key at the real file
   * - ``files: FILE: OpenROAD cannot read this Liberty file (corner fast): [ERROR STA-0164] ... syntax error``
     - the file is not Liberty or is damaged; every check that needs its cells (coverage, cell lists) fails after it
   * - ``liberty_coverage: master sg13g2_a21o_1 (43 instances, e.g. _4505_) has no Liberty cell in corner fast (...)``
     - add the Liberty file that holds the master to that corner's list
   * - ``configuration: PATH: [cells] buffers names sg13g2_buf_32, which no Liberty file of corner slow has``
     - name only masters of the kit in ``[cells]``, and only one-input buffers, inverters and delay cells
   * - ``configuration: PATH: [route] max_layer Metal7 is not a routing layer of the technology``
     - use the technology's layer names (``Metal1`` to ``Metal5``, ``TopMetal1``, ``TopMetal2``)
   * - ``configuration: PATH: design.top is TOP but the database block is BLOCK``
     - set ``top`` to the database's block name
   * - ``sdc: FILE:3: port 'in_vld' not found. (STA-0366, in 'set_false_path -from [get_ports in_vld]', mode func)``
     - an SDC command matches nothing; fix the name, since a constraint that silently drops would change the timing
   * - ``spef_names: FILE: routed net _0001_ has no *D_NET (corner slow)``, ``*D_NET NET names a net that the
       database lacks``
     - the SPEF was extracted from another database; extract it again or leave ``spef`` out
   * - ``netlist: FILE: instance place2264 is sg13g2_buf_2 in the netlist and sg13g2_buf_4 in the database``
     - the netlist was not written from this database; write it again with ``write_verilog``
   * - ``netlist: FILE: unexpected character '*'``
     - the netlist is not structural (here the synthesis netlist, with attributes); use the flow's ``6_final.v``
   * - ``liberty_limits: FILE: MASTER/PIN: max_capacitance ... lies below the first load index ... of its own tables
       (corner C); no load can meet it on a cell the tool may use or size``
     - a standard cell that the design or a cell list uses has a broken limit; use a corrected Liberty file, or take
       the master out of the cell lists when the design does not use it
   * - ``files: DB (design.db) lies inside the output folder OUT; choose another folder so that no input is
       written``
     - use an output folder outside the start's folder
   * - ``configuration: --rounds must be at least 1, not 0``
     - give at least one round
   * - ``files: CHANGES: change list not found``, ``CHANGES was made on another start database: it names SHA, and
       DB is SHA``
     - replay with the change list's own start; the SHA-256 is on its second line

Some failures are not input errors and exit with status 1:

* ``session: DB: the SDC, SPEF, netlist and coverage checks did not run: /nonexistent/openroad: OpenROAD
  executable not found on PATH``. Put ``openroad`` on ``PATH`` or pass ``--openroad``. A session that crashes or
  times out gives the same line with the last lines of its log, which ``--workdir`` keeps.
* ``round N failed: ...``. A routing, extraction or view-server step failed. The run returns the best round so
  far, and ``roundN/`` holds the logs.
* A round left with router markers is kept, and the next round's reroute works on them. The returned round is a
  clean one where any exists. If the returned round still has markers, the run exits with 1, and the route log
  in ``roundN/`` names them.
* ``isonzo: tool error: ExtractionError: no technology LEF for the via resistances (None)``, after a clean
  ``validate``. ``FLOW_HOME`` is not set, and no path of the configuration needed it. Set it as under Installing.
* ``isonzo: tool error: ...`` with a traceback. Anything else is a tool error, and the traceback is worth keeping.
