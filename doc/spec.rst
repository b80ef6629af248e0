isonzo specification
====================

isonzo repairs a routed IHP SG13G2 block after extraction. It reads the routed OpenROAD database, the
Verilog netlist, one Liberty set per corner, one SDC per mode and one SPEF per corner. It fixes max-slew,
max-capacitance, max-fanout and hold violations in every view, cuts slow-corner setup TNS, and writes a
replayable change list, the edited design and a report that gives a reason for every violation left.

A *view* is one mode timed at one corner. Our blocks have two modes and two corners, so four views, but the
tool takes any number of each and knows no block by name.

Commands
--------

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``isonzo run CONFIG --out DIR``
     - validates the inputs, runs repair rounds and writes every output to ``DIR``
   * - ``isonzo time CONFIG --out DIR``
     - validates the inputs and times every view once, writing ``report.json`` and ``report.txt`` with no edit
   * - ``isonzo replay CHANGES --config CONFIG --out DIR``
     - applies a change list to a clean copy of the start database named by ``CONFIG`` and writes the same
       outputs as ``run``, without a report of repairs
   * - ``isonzo validate CONFIG``
     - the input checks alone
   * - ``isonzo plan CONFIG [--tree PIN] --out DIR``
     - validates the inputs, times every view and plans the whole rebuild of the buffer tree whose root driver
       is ``PIN`` (a driver pin, ``inst/pin``, or an input port), or of every tree with at least ``min_leaves``
       leaves, without any edit, and plans the rebuild of every critical tree; writes ``plan.json`` and
       ``plan.txt`` (see Buffer trees and Critical trees)

Every command exits 0 on success, 1 when the run finished but a step failed (a router marker left, a crash in a
view server), and 2 on bad or unsupported input. Input errors are found before any edit, and the input files are
never written: the tool copies the start database into ``DIR`` and works on the copy.

Run configuration
-----------------

The run configuration is a TOML file. Relative paths are taken from the file's own folder, and ``$PDK_ROOT``,
``$FLOW_HOME`` and other environment variables are expanded. An unknown key is an error.

.. code-block:: toml

   [design]
   db = "build/pktbuf/full/base/6_final.odb"     # routed, filled start
   netlist = "build/pktbuf/full/base/6_final.v"
   top = "pktbuf"

   [[corner]]
   name = "slow"                                  # view names are MODE_CORNER
   role = "slow"                                  # slow: setup and electrical; fast: hold and electrical
   liberty = ["$PDK_ROOT/.../sg13g2_stdcell_slow_1p08V_125C.lib", "..."]
   spef = "build/pktbuf/full/base/slow.spef"      # optional; extracted by the tool if absent
   capacitance_scale = 1.12                       # applied to the extracted capacitance (sign-off's RC corner)

   [[corner]]
   name = "fast"
   role = "fast"
   liberty = ["..."]
   capacitance_scale = 0.88

   [[mode]]
   name = "func"
   sdc = "blocks/pktbuf/flow/pktbuf_func.sdc"

   [[mode]]
   name = "div"
   sdc = "blocks/pktbuf/flow/pktbuf_div.sdc"

   [extraction]
   rules = "$PDK_ROOT/ihp-sg13g2/libs.tech/librelane/openrcx/IHP_rcx_patterns.rules"
   tech_lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef"   # via resistance per cut

   [dont_touch]
   nets = []                                      # netlist names, * and ? the only wildcards
   cells = []

   [macro_pin]                                    # pins whose Liberty limit no cell can meet
   pins = []                                      # held to the SDC's limit, reported as macro_pin

   [cells]
   buffers = ["sg13g2_buf_1", "sg13g2_buf_2", "sg13g2_buf_4", "sg13g2_buf_8", "sg13g2_buf_16"]
   inverters = ["sg13g2_inv_1", "sg13g2_inv_2", "sg13g2_inv_4", "sg13g2_inv_8", "sg13g2_inv_16"]
   delays = ["sg13g2_dlygate4sd1_1", "sg13g2_dlygate4sd2_1", "sg13g2_dlygate4sd3_1"]
   fill = ["sg13g2_fill_1", "sg13g2_fill_2"]
   dont_use = []

   [budget]
   area_pct = 3.0                                 # cell area growth over the start
   reserve_fraction = 0.2                         # kept for the last round's electrical and hold repairs
   rounds = 2                                     # round limit
   setup_trials = 800                             # setup trials per round
   minutes = 120                                  # runaway guard only, see Budgets

   [trees]
   min_leaves = 64                                # a smaller tree is repaired net by net
   reroute_cap = 200                              # nets that tree rebuilds may reroute in one round

   [guard]                                        # see Guard bands
   slew_fraction = 0.90
   capacitance_fraction = 0.90
   hold_ns = 0.02
   setup_noise_ns = 0.005

   [room]
   search_radius_um = 40
   crowded_channel_um = 60
   congestion_limit = 0.90

   [route]
   min_layer = "Metal2"
   max_layer = "Metal5"
   layer_adjustments = { Metal2 = 0.65, Metal3 = 0.5, Metal4 = 0.15, Metal5 = 0.15 }
   antenna_cell = "sg13g2_antennanp"
   threads = 12
   macro_closed_layers = ["Metal2", "Metal3", "Metal4"]
   macro_pin_margin_um = 3.0
   max_passes = 10
   detour_ratio = 3.0
   detour_min_um = 200

The ``[dont_touch]`` patterns are matched against names as the netlist and the timer spell them
(``u_port[0].u_fifo.read_gray_meta[1]$_DFF_PN0_``), with ``*`` and ``?`` the only wildcards, so brackets stand
for themselves. Validation warns of a pattern that matches nothing.

Buffer chains between kept objects
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A block owner names the objects to keep by their RTL names, but the stock flow puts cells of its own between them.
Its hold repair places delay cells between the two flops of a synchroniser, and it buffers every input port. These
cells and their nets get new names at every start, so the tool finds them itself and a run configuration never
has to name them.

A *chain cell* is an instance whose master has, in the Liberty of every corner, exactly one input and one output,
and whose output function is that input (a buffer or a delay cell, never an inverter). An object is *kept* when a
pattern lists it or when this rule derives it. A chain cell is kept, and its output net with it, when its input
net is kept and every load of its output net is a kept cell or a chain cell that is itself kept. The chain is
followed through any number of chain cells. A chain that reaches any other load, an output port included, keeps
none of its cells and nets, and neither does a chain cell whose output net has no load. Antenna diodes (masters of
class CORE ANTENNACELL) are not loads.

A nets pattern may name the net of a top-level port, which carries the port's name. The rule then keeps the input
buffer that the flow placed after the port, with its output net, when that buffer drives only kept cells. On the
full pktbuf start, ``eg_clk_sel`` keeps ``input2793`` and its output ``net2792``, which drives only the select pin
of the listed ``u_eg_clk_mux``. The stock delay cell ``hold21922`` is kept with its output ``net21921`` because its
input is the listed net between two synchroniser flops and its only load is the second, listed flop.

Validation derives the kept objects once, on the start database, and the set holds for every round and for the
replay. Derived objects are treated exactly as listed ones. Every view server and routing session marks them
dont_touch, no edit or reroute may change them, the buffer-tree walk stops at them, and a violation on one gets
reason ``dont_touch``. They are reported apart from the listed ones. Validation prints a note with the number of
listed and derived cells and nets, and the report's ``dont_touch`` field gives the listed counts and the derived
names. ``scripts/dont_touch_check.py`` derives them with the tool's own code and checks them like the listed ones.

Inputs and their checks
-----------------------

The checks run in one OpenROAD session before any edit. Each failure prints one line that names the file and
the object, and the run exits with status 2.

.. list-table::
   :header-rows: 1

   * - check
     - fails when
   * - files
     - a named file is missing or unreadable
   * - Liberty coverage
     - a master used in the database has no Liberty cell in some corner (physical-only masters such as fill, tap,
       decap and antenna cells are exempt)
   * - SDC
     - reading an SDC raises an error, or a command in it matches no object
   * - SPEF names
     - a ``*D_NET`` of a corner's SPEF names a net that the database lacks, or a routed signal net of the
       database has no ``*D_NET``
   * - netlist
     - the Verilog netlist and the database differ in instances, masters or connections
   * - Liberty limits
     - a pin's ``max_capacitance`` lies below the first index of its own output tables, or a ``max_transition``
       below the first slew index; the pin is reported once as ``macro_pin`` unless ``[macro_pin]`` lists it,
       in which case it is held to the limit that the SDC sets
   * - configuration
     - an unknown key, a missing corner role, a cell list naming a master that the libraries lack

Views and rounds
----------------

The tool works in rounds. Each round times every view from a fresh extraction, plans and applies edits, then
places, reroutes and extracts again. Nothing from an earlier round's timing is trusted in the next, because the
router moves nets that nobody edited.

The reroute is incremental. The round's edits are made in the routing session, the nets that they touch lose
their wires, the global router lays the nets without wires (exactly those, with the flow's layer adjustments),
and the detailed router routes them. The global router does not see the wires of the other nets, so on its own it
would see an empty die. It therefore gets the round's capacity model (below) as region adjustments, and the wire
map that judged the round's edits reads the same model. The global router runs in its ordinary mode, because its
incremental mode lays only nets whose pins moved to other cells, and a net whose pins stayed (the nets of a resized
cell, or a net that a retry routes along) would reach the detailed router with its old guides.

Where the start's flow closed layers over the macros to global routing, ``macro_closed_layers`` repeats that
closure for the new routes, with ``macro_pin_margin_um`` left open at each edge that holds a signal pin. The same
areas carry routing obstructions on those layers while the detailed router runs, and the obstructions are removed
before the database is written. Without them, new routes run over a macro between its own supply pins, on tracks
that end in slivers against those pins. ``max_passes`` caps the detailed router's passes of a round. A round left
with router markers is kept, and the next round's reroute works on them.

Where the reroute breaks an antenna rule, the fill is removed so that diodes find sites, the antenna repair runs
with congestion allowed as the incremental route does, aiming 10% below each ratio limit, and the detailed router
runs again. While the antenna check still fails, repair and detailed route run again, three times at most. Fill
and the global connections are then restored.

Each round keeps the database, the SPEF of every corner and the change-list position when its extraction is
done. At the end the tool returns the best kept round, and the change list is cut at that round's end. The best
round is the one that meets the most of these five bars, each counting once:

* no router marker
* no electrical or hold violation in any view
* slow-view setup TNS at most half the start's in every mode (each mode has one slow view)
* no slow view's setup WNS worse than the start's by more than ``setup_noise_ns``
* cell area growth within ``area_pct``

Among rounds that meet as many bars, the one with the fewest electrical and hold violations wins, then the one
with the largest slow-view setup TNS (summed over the slow views), then the earlier one. Hold slack enters only
through the violations, so a round's hold margin above the band never ranks it: with a start TNS of -40 ns, a round
at -18 ns with 8 ps of hold margin beats one at -26 ns with 30 ps, since only the first halves the TNS. The run
prints the reason for its choice against the last round, naming the bars that the last round misses.

The run stops when no view has a fixable electrical or hold violation and the last round gained less than
1% of the start's slow TNS, or when the round limit is reached. A round after the second starts only when the
round limit allows it and fixable electrical or hold misses are left, never on the time elapsed. The last round repairs only electrical
and hold violations, with the guard bands widened by the gap that the previous round showed between its estimates
and the extraction.

Capacity model
~~~~~~~~~~~~~~

The routed wires of the round's database are measured on the global-routing grid, whose cells are 15 pitches of
the lowest routing layer on a side (7.2 um on our kit). Each wire counts along its centre line, less half its width
at each end, and is spread over the cells that it crosses, in tracks of its layer. :math:`U(l, c)` is this use of
layer *l* in cell *c*, and :math:`W_n(l, c)` the share of net *n*.

The round's *destroyed nets* :math:`D` are every net whose wires its routing step destroys. These are the nets
that the round's edit lines touch, as the change-list procedures count them (``insert_cell`` its IN_NET and
OUT_NET, ``remove_cell`` both nets of the cell, ``resize`` every signal net of the instance, ``move_loads`` NET and
every net that a load leaves, ``swap_pins`` both nets), less those of undone edits, and the nets that the round's
retries route along. A session that loads the round's database and sources the round's lines, without building a
routing grid, lists them before any global route starts. The model's use and capacity are

.. math::

   M(l, c) = \max\Bigl(0,\ U(l, c) - \sum_{n \in D} W_n(l, c)\Bigr), \qquad
   C(l, c) = \lfloor T_l(c) \rfloor \, (1 - a_l)

where :math:`T_l(c)` is the number of the layer's tracks across the cell (cut at the die's edge) and :math:`a_l`
the layer's ``layer_adjustments`` entry. The global router gets, for every run of cells along a row on one layer,
the region adjustment

.. math::

   A(l, c) = \min\bigl(0.9,\ 0.05 \, \lceil (a_l + M(l, c) / T_l) / 0.05 \rceil \bigr)

wherever it exceeds :math:`a_l` by at least 0.05. The cap of 0.9 keeps the pins in a cell reachable. A cell that
the box of a retry covers (see Retries) gets no region adjustment, so only :math:`a_l` holds there.

The wire map (see Room) starts the round from :math:`U`. Each kept edit takes :math:`W_n` off for every net that
it destroys and lays its planned wires, except that a net whose cell is resized in place keeps its measured wires,
because the router lays it again through the same cells. At the end of the round's planning the map therefore
holds :math:`M` plus the planned wires, which is the use that the router starts from plus what it will lay.
Before this model, the adjustments came from :math:`U`, so a rebuilt net was routed through cells that still
counted the nets that it replaced (CI's ``_0843_`` at 2,009 um against a pin spread of 216 um).

Routing step
~~~~~~~~~~~~

A round's routing step runs these OpenROAD sessions, each on the round's database with the round's change-list
lines and the same thread count:

1. The net list session gives :math:`D` and, for every edit line, the nets that it touches.
2. The first pass reads the capacity model, sources the lines, destroys the wires of :math:`D` and has the
   global router lay them. It then measures those nets (see Detour check) and stops.
3. Where the first pass found detours that the round caused (see Detour check), each gets one retry line and a
   second pass runs as the first did, with the retries, after the net list session has run again to add the
   nets that they route along to :math:`D`.
4. Every caused detour of the second pass whose edits may be undone (see Undo) gets undo lines, and the net list
   session runs again, since the undone edits leave :math:`D`. A *check pass* then runs as the first did. The
   undone edits change the nets that the global router lays, so a net that its retry had brought back may detour
   again there, and every caused detour of the check pass whose edits may be undone is undone in the same way,
   followed by another check pass. There are at most two check passes, so the final session's global route is
   that of the last check pass, and a caused detour that the last one finds stays and is reported.
5. The final session runs as the first pass did, measures the touched nets again, and goes on with the detailed
   route, antenna repair, fill and the written database.
6. Where the final session ends with router markers on nets whose edits may be undone, those edits are undone
   and the final session runs once more, its database taking the place of the first one's. A marker left after
   that stays, and the round is kept as a round with markers.

Steps 3, 4 and 6 are decisions. Their lines go into the round's part of the change list (see Change list) before
the round's extraction, and a replay runs steps 1 and 5 alone with the lines that the run wrote. The same inputs
give the same global route, so the replay's step 5 is the run's last final session.

Detour check
~~~~~~~~~~~~

After each global route of the routing step, every net that the round's edits touched (its wires destroyed for
the round, or new), and every net that a retry routes along, is measured:

* its guide length: over the net's global-routing guides, the sum of each guide box's longer side less one
  global-routing cell, never below zero, in microns;
* its pin spread: the half-perimeter of the bounding box of the centres of its pins' boxes (instance pins and
  ports), in microns, and that bounding box itself.

A net is a detour when its guide length exceeds ``detour_ratio`` (``[route]``, default 3.0, above 1) times its pin
spread and also exceeds the pin spread by at least ``detour_min_um`` (default 200, zero or more). A net with
fewer than two pins, or with no guide, is not measured and is no detour.

A detour is *caused* by the round when the net has no wires in the round's database (a new net), or when its guide
length also exceeds one and a half times its *start length* and the start length by at least ``detour_min_um``.
On the first pktbuf start a resize of one load sent ``net18053`` to 2,225 um of guide against a start length of
949 um and 0.29 ns more wire delay on the worst path, which a threshold of ``detour_ratio`` times the start length
let through as inherent.
The start length is the length of the net's measured centre lines (:math:`W_n`) in microns. Any other detour is
*inherent*: the start's own route was about as long, as for an output port whose pin lies behind a macro from its
driver (on CI's block, ``out_data[30]`` at 626 um of guide against a pin spread of 182 um and a start length of
543 um). Inherent detours are reported, but neither retried nor undone.
``isonzo.route.find_detours(lengths, ratio, min_um)`` takes the measured nets as a dict of net name to
``(guide_um, spread_um)`` and returns the detours as ``Detour(net, guide_um, spread_um)`` records, the longest
excess (guide less spread) first and equal excesses by net name. A session's result carries the measured lengths
(``RouteResult.lengths``) and pin boxes (``RouteResult.boxes``, net name to ``(x0, y0, x1, y1)`` in microns). A
session that cannot read the guides fails the round, as any other failure of the routing step does.

Retries
~~~~~~~

A caused detour of the first pass is routed again in the second pass with two things changed, both written in
its retry line:

* Its *box*, the bounding box of its pin centres grown by one global-routing cell on every side and cut to the
  die, loses the region adjustments of the capacity model, so that only the layer adjustments hold there. The
  detailed router then finds the real tracks.
* The *untouched nets in its forcing cells* are routed with it: their wires are destroyed with the round's, so
  that their use leaves the capacity model and the global router lays them again.

The *forcing cells* of a detour are the cells of its box, in the directions that it needs, whose ratio on the
wire map at the end of the round's planning (:math:`M` plus the planned wires, over :math:`C`, both layers of the
direction taken together) is at least ``congestion_limit``. The net needs the horizontal direction when the two
sides of its pin box lie in different columns, and the vertical one when its bottom and top lie in different rows.
The cells come fullest first, then by row, column and direction. The nets routed along are those
that the round does not destroy, that are not dont_touch and that are no clock nets (signal type CLOCK in the
database, as clock tree synthesis marks them), whose measured wires cross a
forcing cell in the cell's direction. The 16 with the longest run through forcing cells are taken (then by name),
and none where there is no forcing cell. A net is retried at most once in a round, and all retries of a round run
together in the one second pass.

Undo
~~~~

The round's *edits* are its change-list lines other than ``remove_fill``, numbered from 1 in the order of the
change list. A ``remove_fill`` line belongs to the edit line that follows it. A *transaction* is a set of edits
that stand or fall together. A trial kept without companions gives one transaction per fix, since each fix of a
batch was planned for its own target and undoing one leaves the others' targets as they were judged. A trial kept
with companions is one transaction, its fixes and companions together, since the companions' delay cells answer
hold misses that the trial's fixes opened together. A fix that creates two or more new nets (two or more
``insert_cell`` lines) is a *rebuild*. A bounded-load or critical tree rebuild always is one, while a load move, a
resize, a pin swap, a removal and a single buffer on an existing net are not, and neither is a batch of single
buffers, however many of them one trial kept.

A caused detour of the second pass or of a check pass, or a net that a router marker names among its sources in the
detailed router's report, may be undone when it is a touched net and the *cascade* of every edit that touches it
contains no edit of a rebuild. The cascade of an
edit starts with every edit of its transaction. An edit's *cells* are the instances that its line names (NAME of
``insert_cell``, ``remove_cell``, ``resize`` and ``swap_pins``, and the instances of the load pins of
``insert_cell`` and ``move_loads``), and the nets that it *creates* are the OUT_NET of an ``insert_cell``. The
cascade then takes, until nothing more is added, every edit after the first one whose cells meet the cells of an
edit already taken, or whose line names (as IN_NET, OUT_NET or NET) a net that an edit already taken creates,
together with every edit of its transaction. Every edit
that touches the net is undone with its own cascade. Nothing else of the round is undone, and a rebuild is never
undone: its detour stays, is reported with its forcing cells, and the next round times it from the extraction.

An undone edit never runs in the routing step's later sessions, so a net that only undone edits touched keeps its
start wires, and a cell that an undone ``insert_cell`` would have placed is never created. The sites that the
undone edits would have taken are *reserved* for the rest of the round: the box of an undone ``insert_cell`` (at X,
Y with its master's size) or of a moving ``resize`` (at X, Y with the new master's size), and, for a ``resize`` in
place, the box of the new master at the instance's origin. The final session covers them with placement blockages
while the antenna repair places its diodes and removes the blockages before fill, so only fill goes there in the
round. The next round starts with a new site map.

Every undone edit leaves the round's kept fixes, its cells and area leave the round's counts, and the violation
that it was kept for is timed again from the extraction. A violation left in the returned round whose fix was
undone, with no other reason, gets ``crowded_channel``, and its detail names the undone edit, the net and its
guide length and pin spread, and the first forcing cell.

Pure functions
~~~~~~~~~~~~~~

The routing step's decisions are made by these functions, which touch no OpenROAD process:

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``isonzo.detour.capacity_use(usage, wires, destroyed, cell_um, columns, rows)``
     - :math:`M`: ``usage`` (layer to a ``rows`` by ``columns`` list of tracks) less the use of the ``destroyed``
       nets' centre lines (``wires``: net to ``[x0, y0, x1, y1, layer]`` in microns), each layer never below zero
   * - ``isonzo.congestion.adjustments(usage, pitches, base, die, eased=())``
     - the region adjustments :math:`A` as ``(x0, y0, x1, y1, layer, value)``; ``eased`` holds the retry boxes
       ``(x0, y0, x1, y1)`` in microns, whose cells get none
   * - ``isonzo.detour.start_lengths(wires)`` and ``isonzo.detour.caused(detours, start, min_um, growth=1.5)``
     - each net's start length from its centre lines (``wires`` as for ``capacity_use``), and the caused ones of a
       list of ``Detour`` records, in the given order, with ``start`` the start lengths by net
   * - ``isonzo.detour.forcing_cells(use, room, cell_um, box, limit)``
     - the forcing cells of a pin box ``(x0, y0, x1, y1)`` in microns, looked for from one row and column before
       the box's first to one after its last, within the grid: ``(row, column, direction, ratio)``, with ``use``
       and ``room`` by direction (``"H"``, ``"V"``) as ``rows`` by ``columns`` arrays of tracks
   * - ``isonzo.detour.retry_box(box, cell_um, die)``
     - the pin box grown by one cell and cut to the die ``(width, height)``
   * - ``isonzo.detour.along(wires, forcing, cell_um, excluded, count=16)``
     - the nets routed along, longest run through the forcing cells first; ``wires`` as above with each layer's
       direction in place of its name (``"H"`` or ``"V"``), ``excluded`` the nets that may not be taken
   * - ``isonzo.detour.round_edits(lines, transactions=None, nets=None, fixes=None)``
     - the round's ``Edit`` records (``index``, ``line``, ``command``, ``cells``, ``nets`` named in the line,
       ``creates``, ``transaction``, ``fix``, ``touched``) from its lines, retry and undo lines left out;
       ``transactions`` gives each edit's transaction number, ``fixes`` its fix number and ``nets`` its touched
       nets, all by edit number (an edit without a transaction is one of its own, an edit without a fix number in a
       given ``fixes`` is a fix of its own, and without ``fixes`` each transaction is one fix)
   * - ``isonzo.detour.cascade(edits, first)``
     - the sorted edit numbers that undoing edit ``first`` undoes, or ``None`` where the cascade holds an edit of a
       rebuild
   * - ``isonzo.detour.undo_for(edits, net)``
     - the union of the cascades of every edit that touches ``net``, or ``None`` where the net is touched by no
       edit or a cascade is ``None``
   * - ``isonzo.detour.reserved_sites(edits, undone, sizes, origins)``
     - the reserved boxes ``(x0, y0, x1, y1)`` of the undone edits; ``sizes`` maps a master to its width and height
       and ``origins`` an instance to its lower-left corner, both in microns
   * - ``isonzo.detour.reroute_fit(points)`` and ``isonzo.detour.reroute_cap(fixed_s, per_net_s, budget_s)``
     - the least-squares line through ``(nets, seconds)`` points as ``(fixed_s, per_net_s)``, and the largest whole
       number of nets that the budget takes, ``floor((budget_s - fixed_s) / per_net_s)``, never below zero
   * - ``isonzo.changes.retry_line(net, box, nets)``, ``undo_line(edit)``, ``parse_retry(line)``,
       ``parse_undo(line)``
     - the change-list lines below and their reading back, ``Retry(net, box, nets)`` and the edit number; a line
       that does not parse raises ``ChangeListError``

Records
~~~~~~~

Each round's decisions log gets one ``retry`` line per retry, one ``undo`` line per undone net and one ``detour``
line per detour of the final session's global route. Its record in the report gives the same under ``retries``,
``undos`` and ``detours``, and ``rerouted_nets``, the size of :math:`D` in the last final session. The round's
folder gets ``lengths.json``, which gives every net that the final session measured as ``[guide_um, spread_um,
start_um, planned_um]``: the start length (null for a new net) and the length of the round's estimate tree of the
net (the sum of its edges, null where the round planned none). A violation
left on a net that the returned round's final session detoured, with no other reason, keeps ``not_converged``,
and the detail names the detour with both lengths and its first forcing cell.

.. list-table::
   :header-rows: 1

   * - record
     - fields
   * - ``retry``
     - ``net``, ``guide_um`` and ``spread_um`` of the first pass, ``box`` (microns), ``forcing`` (the forcing cells,
       each ``box``, ``direction`` and ``ratio``), ``nets`` (routed along), and ``after_um``, the guide length of the
       second pass (null where the net has no guide there)
   * - ``undo``
     - ``net``, ``cause`` (``detour`` or ``markers``), ``edits`` (the undone edit numbers), ``targets`` (the
       violations or endpoints that the undone fixes were kept for), ``guide_um`` and ``spread_um`` (null for
       ``markers``), ``forcing`` and ``reserved`` (site boxes)
   * - ``detour``
     - ``net``, ``guide_um``, ``spread_um``, ``start_um`` (null for a new net), ``caused`` and ``forcing``

Process structure
-----------------

A Python coordinator drives one view server per view. A view server is an OpenROAD process with the database,
one mode's SDC, one corner's Liberty and that corner's SPEF. The coordinator writes one Tcl command per line to
the server's standard input and reads one reply line that starts with ``@@isonzo`` and carries a JSON object:

.. code-block:: text

   @@isonzo {"ok": true, "result": ...}
   @@isonzo {"ok": false, "error": "message"}

Each fix is applied to every server as one transaction (odb's ECO journal). A fix is kept only when every view
accepts it (see Acceptance). A rejected or failed fix is undone on every server, and the parasitics of every net
that the fix disturbed are read again from the round's SPEF, so that each driver's load after the undo equals its
load before the fix.

Edited nets lose their extracted parasitics. The coordinator estimates each edited net from its planned tree
(Steiner length, around the obstacle grid's blockages where one lies in the net's box, with resistance and
capacitance per micron fitted to the round's extraction) and annotates the estimate in every server as a SPEF
fragment. A net that the extraction already holds keeps its detour: its estimate is stretched by the ratio of its
extracted wire capacitance to that of the same tree, between 1 and 4. A resized cell that stays in place or shifts
along its row by the extra width keeps its nets' extracted parasitics, since their routes move by a few microns;
only a cell moved to another place gets estimates. The next extraction replaces every estimate.

Repairs
-------

Repairs run in a fixed order in each round: electrical, then hold, then setup. A later step must not reopen in any
view what an earlier one closed.

Criticality
~~~~~~~~~~~

Criticality belongs to a sink, not to a net. A sink is critical when its worst setup or recovery slack, over the
slow views of every mode, is below the margin

.. math::

   m = d_{tree} + 0.05 \, T

where :math:`d_{tree}` is the delay that a rebuilt tree adds at that sink (the estimated delay of
:math:`\lceil \log_8 n \rceil` stages for *n* sinks) and *T* is the period of the sink's own clock: in each mode
the period of the clock that captures the sink's worst setup or recovery path, and the shortest of these over the
modes. A sink whose paths end at no clock takes the shortest period of the mode. The second term
covers the 5% late derate that sign-off applies and the tool's estimate does not show. A sink with no timing path
(a tie-off or an unclocked pin) is non-critical.

Electrical repair
~~~~~~~~~~~~~~~~~

Violations from every view are grouped by driver net. Per net:

1. A pin that is dont_touch, or a macro pin listed under ``[macro_pin]``, is given its reason and kept out of the
   queue. A clock net that is not dont_touch gets a larger driver (the two smallest sizes that meet the bounds, or the
   largest where none does) or split loads first, with setup and hold of every flop behind it checked in all
   views, and ``clock_net`` only when those are rejected (a split that cannot be planned gives its own reason). A
   split's buffer that finds no free site within ``search_radius_um`` of its sinks' median is looked for within
   three times that radius, as a hold delay cell is.
2. Where a larger driver of the same footprint family meets every bound at every corner, the driver is resized: to
   the smallest such size, then, each tried when the one before was rejected, the next and the largest. The
   larger cell takes the free sites beside it on the side away from its origin; failing that, the free sites on the
   other side, the cell shifted by the extra width; failing that, it moves whole, in its new size, to the nearest
   free run of sites within ``search_radius_um`` (the change list's ``isonzo::resize`` then names the new place).
   Only where none of these is free is the driver left as ``no_room``. Setup repair's upsizes follow the same rule.
3. Where the driver is a macro's output pin with a slew or load miss on its net and at most the fanout limit of
   movable loads, one buffer goes first on the free site nearest the pin within ``search_radius_um`` (by the
   cell's centre) and takes every movable load. It is the smallest of ``[cells] buffers`` whose load limit and
   output slew at the net's present load meet the guards at every corner, so that the pin drives a stub. A longer net of the pin may be rerouted around the macro, which its load limit cannot
   take (on CI's reduced run, a buffer beside the far flop left an SRAM read output at 109 fF against 64). The
   alternatives below follow where that buffer is refused.

   Otherwise the non-critical sinks are rebuilt into a bounded-load tree by location. Where the net belongs to a
   buffer tree of at least ``min_leaves`` leaves, the tree's stock buffers are removed first, as the section on
   buffer trees gives; on any other net the buffers already there are loads like any sink. A subtree is cut when
   any of these runs over:

   * the buffer's ``max_capacitance`` times the capacitance guard, in every corner
   * fanout 8
   * the estimated slew at each sink pin against the timer's limit for that pin times the slew guard, with the
     branch's wire resistance (:math:`s = s_0 + k C + \ln 9 \cdot R_w (C_w/2 + C_{down})`)
   * the depth that the sinks' required times allow

   Clustering works level by level, and each level's buffers are placed on legal sites before the next level is
   formed. Two sinks with a macro between them are as far apart as the way around it on the obstacle grid. A
   sink whose way around is over 1.5 times the straight distance and over 40 um longer joins another cluster, so
   a buffer's net does not cross a macro row whose upper layers the start's own routes fill. The topology is routed on a grid that treats macros with their halos, blockages and crowded channels as
   obstacles. Where inverters are allowed, a dynamic program over the tree keeps each sink's polarity.
4. Critical sinks keep the driver's net behind the tree's single input load, or get a delay-driven buffering
   (van Ginneken with the same bounds).
5. A long net with one or two sinks gets repeaters along its routed path.

The timer's limit for a pin is the smallest of its Liberty ``max_transition``, the library default and the
``set_max_transition`` of every mode's SDC, per corner. The planner reads it from the view servers (``isonzo::net``
gives it per sink), so that planner and acceptance use one table. On our blocks the SDC's 1.0 ns binds every cell
input and the Liberty's 0.595 ns every SRAM input.

The report gives each rebuilt net's buffer count beside the lower bound

.. math::

   \max\left(0,\ \lceil (C_{load} - C_{root}) / C_{bound} \rceil,\ \lceil (n - F) / (F - 1) \rceil\right)

for *n* sinks of total pin load :math:`C_{load}`, fanout limit *F*, the root's own load limit :math:`C_{root}` and
the largest buffer's :math:`C_{bound}`: a root that drives *F* loads reaches *F* sinks with no buffer and carries
:math:`C_{root}` itself, and each buffer adds *F* - 1 sinks and :math:`C_{bound}` more. 64 sinks need at least 8
buffers, 2,000 need 285.

Buffer trees
~~~~~~~~~~~~

The stock flow hands its high-fanout nets over already buffered, each net driving at most eight loads, so a net
seen alone never has hundreds of sinks. The electrical repair therefore reads *buffer trees*. A *tree cell* is an
instance with one input and one output whose Liberty function is the input or its complement (a buffer or an
inverter, by function, never by name), that drives no clock net and is none of these:

* dont_touch (in the database, an SDC or the run configuration)
* a delay cell: a master listed under ``[cells] delays``, or one whose slow-corner delay at the reference input
  slew into its own input capacitance is more than twice that of the smallest buffer of ``[cells] buffers``
* a cell that the tool inserted (named ``isonzo_*``), in an earlier round or earlier in the same one
* a cell whose output net is dont_touch

A tree grows from a *root net*, driven by anything but a tree cell (a port, a flop, a gate, a macro), down through
tree cells. Every other load on a tree net is a *leaf*, a cell that stops the walk among them. A leaf's
*polarity* is the parity of the inverters on its path from the root net. The tree's *depth* is the largest number
of tree cells on such a path, and its *stock cells* are its tree cells.

A tree with at least ``min_leaves`` leaves (eight times the fanout limit, 64 on our blocks) and a slew,
capacitance or fanout violation on any of its nets is a rebuild candidate. For each violating net the planner
walks up from that net, one tree level at a time, to the root net, and takes the first *subtree* (a tree net with
everything below it) whose rebuild meets the bounds and is cheaper than its local fixes:

* The *rebuild* of a subtree removes every tree cell in it that lies only on paths to non-critical leaves, and
  plans those leaves from the subtree's net with the bounded-load method of step 3, its four bounds, the obstacle
  grid and the polarity program (each leaf keeps its polarity). Tree cells on a path to a critical leaf stay, and
  the inputs of the topmost of them become fixed loads of the plan. Leaves that are dont_touch stay where they are.
* The *local fixes* of a subtree are the first alternative of steps 1, 2, 4 and 5 for every violating net in it.

A subtree whose rebuild would leave every pin on the net it is on is no rebuild and is passed over. The price of
each alternative is the nets that it reroutes (nets whose pins change, new nets included, removed nets not), then
its net cells (added less removed, with the hold cells that its trial takes as companions). The
cheaper wins, and a local fix wins a tie. A rebuild of the whole tree happens in the first round only, and the
rebuilds of one round reroute at most ``reroute_cap`` nets in all. The cap comes from the reroute rate that run J
measured on the full pktbuf (651 nets in 478 s in round 1, 0.73 s a net): 200 more nets cost about 150 s, which
keeps round 1's reroute near the ten minutes of the step budget. A rebuild that the cap would exceed is not
planned, and its nets get local fixes. The rebuild is one transaction with the hold cells that it needs, judged
in every view as any fix is, and an undo restores every removed cell, connection and parasitic.

``isonzo plan`` plans the rebuild of a whole tree (the root net's subtree) without editing. ``plan.json`` holds one
entry per tree:

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``root``
     - root driver pin and root net
   * - ``leaves``, ``stock_cells``, ``depth``
     - the tree as read from the database
   * - ``worst_slew``, ``worst_capacitance``
     - the slow-corner worst slew and load in the tree against its limit, from the timer
   * - ``violating_nets``
     - the tree's nets with a violation in any view
   * - ``plan``
     - ``cells``, ``depth``, ``lower_bound``, ``worst_estimated_slew`` (ns), ``rerouted_nets``, or ``error`` with the
       planner's reason

Hold repair
~~~~~~~~~~~

Hold misses at the fast views are fixed with delay cells or buffers. Any pin on the failing hold path may take the
cells when every setup path through that pin, at the slow views of every mode, keeps the margin after the added
slow-corner delay. The pin nearest the endpoint wins, and then the fewest cells. Endpoints that share a driver net
are fixed together, with one cell in front of all of them, only when no endpoint lies more than 40 um (Manhattan)
from their centre and no fix of any of them has been undone before; otherwise each is planned on its own, so that no
delay cell drives a long wire to loads far apart. Hold fixes are judged in batches of up to eight, no two fixes of a
batch editing the same net, and a rejected batch is halved until each rejected fix stands alone. A fix planned on a
net that a fix kept earlier in the same pass has changed is not tried: it waits, unrefused, for the next pass's
plan, and such a pass does not count against the hold repair's three passes (at most six in all). Where no pin
qualifies, the endpoint is reported as ``hold_setup_conflict`` with its hold slack and the best setup room found. A
delay cell that finds no free site within ``search_radius_um`` is looked for within three times that radius, since
the longer wire only adds delay where it is wanted, and the acceptance rule still checks the slew at the endpoint.

Besides the endpoints below half the hold band, each pass works on the endpoints disturbed by the round: an
endpoint that is a load of a net that a fix kept earlier in the round has changed, that no kept hold fix of the
round aimed at, and whose hold slack has lain below the hold band at any time in the round. Such a net is routed
again after the round, so the estimate that the round times it with may miss the extraction either way. A disturbed
endpoint is planned at the lowest hold slack that the round has seen of it, at the start of the round or after
any pass, and not at its present estimate, so that its cells do not depend on that estimate.

An electrical or hold fix that opens a hold miss is not simply dropped: the same transaction may hold the fix and
the delay cells that the new miss needs, and both are judged together. A delay cell at one SRAM input unloads the
buffer that it shares with the bank's other SRAM, whose input then arrives earlier and meets a longer hold time
(its slew is faster), so the two inputs often need cells together.

Setup repair
~~~~~~~~~~~~

On the worst slow-view endpoints the tool tries, in order of cost, commutative pin swaps, removal of path buffers,
driver and gate upsizing, a faster delay cell in place of a delay cell on the path (most of them placed by the
flow's own hold repair; the fast views' hold checks of the acceptance rule decide whether the endpoints behind it
can spare the delay), rebuffering, downsizing of off-path loads and isolation of off-path loads behind a buffer. The
moves are ranked once a pass, so a move is passed over, untried, when every endpoint whose worst path it lies on
already meets setup in the view that asked for it. A round's setup repair stops after ``setup_trials`` trials.

Critical trees
~~~~~~~~~~~~~~

A FIFO read pointer bit that selects a wide mux drives 137 to 141 select pins through a stock buffer tree of 30 to
40 cells and depth 5 or 6, and on every start so far the worst setup path begins there. Every leaf of such a tree
is critical, so the rebuild of the section on buffer trees finds nothing to plan, and the setup moves above can
only resize its cells one at a time. A *critical tree* is rebuilt for delay instead: the tree cells on the paths to
its critical leaves are replaced by a new tree planned for the worst slack over those leaves, while the rest of
the tree stays where it is.

**Candidates.** A buffer tree (as the section on buffer trees reads it) is a candidate when it has at least
``min_leaves`` leaves and its root driver pin lies on one of the worst slow-view setup paths. These paths are the
ones that the setup repair ranks: in each slow view, the worst path of each of the 100 endpoints with the lowest
setup slack below zero (``isonzo::failing max 0``, then ``isonzo::worst_path``), read on the state that the step
starts from. A candidate needs at least one critical leaf that is not held (below). Leaves are critical by the rule
of the section on criticality, with *n* the tree's leaf count. The *stage delay* :math:`t_s` used below is the
delay of that rule's stages: the slow-corner delay of the third buffer of ``[cells] buffers`` (the last where there
are fewer) into 0.05 pF.

**What is rebuilt.** A leaf is *held* when it is dont_touch, a port or a pin of a macro. A tree cell lies on a
*critical path* when its subtree holds a critical leaf that is not held. Then:

* A tree cell that lies on no critical path and whose input net is the root net or the output net of a removed
  cell is the top of a *non-critical branch*. The branch keeps all its cells and nets, and its top cell's input pin
  becomes one load of the new tree.
* A tree cell on a critical path whose output net holds a held leaf is *pinned*. It stays with its output net, the
  held leaves and the non-critical loads on that net (leaves and branches), and its input pin becomes one load of
  the new tree. Its critical loads move to the new tree, so its net is rerouted.
* Every other tree cell on a critical path is removed.
* The loads of the new tree are the critical leaves that are not held, the leaves that are not held on the root net
  or on the output net of a removed cell, and the input pins of the branch tops and pinned cells. Held leaves on
  the root net stay on it as fixed loads of the root driver.

A candidate with no cell to remove is refused before planning, with the reason ``not_converged``.

**Aim.** The new tree maximises the worst slack over its loads, which on these trees is the worst slack over the
critical leaves, since a non-critical load starts with more slack than the criticality margin. It does not aim at
the least depth. Each load carries its slow-corner required time :math:`q_0`, arrival :math:`a_0` and slew
:math:`s_0` as the stock tree gives them, from the slow view where its setup slack is lowest
(:math:`q_0 = a_0 + \text{slack}`), and a *slew sensitivity* :math:`k \ge 0`. At a planned slew *s* its required
time is

.. math::

   q(s) = q_0 - k \, (s - s_0)

A load that the timer does not time (an antenna diode's pin, say) is planned as a non-critical load with a slack
of 1,000 ns, its own slew limit as its stock slew and no offsets.

For a combinational leaf, *k* is the slope of the worst delay from the pin to the cell's output over the input
slew, read from the cell's slow-corner Liberty tables at that output's present load, between :math:`s_0/2` and
:math:`s_0`. A pin with no delay arc (a flop's data input) takes *k* = 0. A select's required time moves with the
slew on its pin, so every ranking and every slack below uses :math:`q(s)` at the slew that the plan gives the load.

The planner forms the tree from the bottom, one group at a time, so that the loads with the latest required times
take the extra levels:

1. The items are the loads. While the root driver cannot take the items and its fixed loads within the bounds
   (fanout, its load limit times the capacitance guard, and each item's slew bound below), one group is formed.
   First the driver's *keep* count *r* is found: the largest number, below the root limit *L* (below), of the
   items with the earliest required times that the driver takes, with its fixed loads, beside one smallest
   buffer at the median of the other items (zero where it takes none). With *n* items (the fixed loads not
   counted), fanout limit *F* and :math:`g = \lceil (n - r - 1) / (F - 1) \rceil`, the group then has
   :math:`n - r - 1 - (g - 1)(F - 1) + 1` members, so that later full groups leave the driver exactly
   :math:`r + 1` items; where :math:`n \le r + 1` it has :math:`\max(2, n - r)` members. A lone item that the
   driver cannot take gets a cell placed beside the driver rather than at the item.
2. The group's seed is the item with the latest required time (ties by name), taken among the items that need
   the other polarity while any is left, since the driver cannot take those. Its other members are the items of
   the seed's polarity nearest to the seed (Manhattan, ties by name) among those whose required time lies within
   :math:`t_s / 2` of the seed's, and where these are too few, the next items of that polarity in order of required
   time. Clustering by location thus works within a level of required time. (Half a stage did better than a whole
   one or a third on the three critical trees of CI's reduced start.)
3. The group gets a buffer where its members need the driver's polarity, and an inverter where they need the
   other, so that the group, as an item, needs the driver's polarity. Each master of that kind that meets the
   bounds is tried at the group's median point, on the nearest free run of sites that takes its own width where
   the floor is given (with no such run for any master, the plan is refused with ``no_room``). It must keep its load
   within the capacitance guard of its ``max_capacitance`` and, at every corner, each member's estimated slew
   (the master's fitted output slew at its load plus :math:`\ln 9` times the Elmore delay of the wire to the
   member, as in the electrical repair) within the slew guard of the
   member's limit, within the inner limit of the section on buffer trees for a cell input, and, for a load, within
   its stock slew :math:`s_0` at the slow corner. Of these masters the group takes the one whose required time at
   its input, less the delay that its input capacitance adds to the middle buffer of ``[cells] buffers``, is the
   latest, and the smallest within 5 ps of it. Where no master fits, the member farthest from the median leaves
   the group and it is tried again.
4. The group becomes an item at its cell's input pin, with the cell's input capacitance, the inner slew limit and
   the required time :math:`\min_i (q_i(s_i) - w_i) - d`, where :math:`w_i` is the Elmore wire delay to member *i*
   and *d* the cell's delay at its load.

Once the tree is formed, the critical load with the worst slack is moved from its cell's net to the net that feeds
that cell, as long as the move raises the worst slack, keeps every bound, leaves the cell at least one load and
delays no load within :math:`t_s` of the WNS beyond both its stock arrival and its arrival before the move, up to
16 moves. Then each cell, bottom-up, takes the smallest master of its kind that keeps every bound,
leaves the worst slack within 5 ps of the formed tree's, and makes no load that lies within :math:`t_s` of the
WNS arrive later than both its stock arrival and its arrival in the formed tree.

The driver is the root flop or gate itself, never a copy of it: flops are not cloned, since that changes the logic
that the equivalence and frozen checks keep. It may be resized with the tree, since it drives whatever stays on the
root net. The tree is planned with the present master and with each larger one of its footprint family, and a
larger master is taken only where it raises the worst slack by more than 5 ps. Its arrival is modelled from a
*launch* time: the timer's arrival at the driver pin less the model's delay at the stock load of the root net, in
the view that asked for the rebuild. A load whose figures come from another slow view has its arrival and required
time moved by the difference between the two views' launch times, so that one launch serves every load.
For each driver master, the tree is planned with the root limits *L* of 1, 2, 3 and *F*, since a weak root flop
does best with one or two loads however many it could take within the bounds. Each is planned twice, first
ranking at the stock slews and then at the slews of the first plan. Of all these plans the one with the best worst
slack is kept, the earliest in this order on a tie. Inverters keep every leaf's polarity by their parity, as
in every rebuild. A load that needs the other polarity where no inverter is allowed refuses the plan.

The plan is compared with the stock tree in the models' own time, because the fitted linear models and the
Steiner estimates are not the timer: on CI's reduced start they put the read pointer tree's leaves 0.19 ns later
than the timer on average. The stock tree is therefore timed with the same models (``stock_timing``: the driver's
present master from its launch time, each tree cell's model at its input pin, each net routed as the planner routes
its own), and each load's *offsets* are the timer's arrival and slew less these model figures. Every planned
arrival and slew above is the model's figure plus the load's offsets, so that a plan equal to the stock tree
would show the stock figures. A load without model figures has offsets of zero.

**Acceptance of a plan.** Before any trial the plan is compared with the stock tree, load by load:

* no load whose stock slack lies below :math:`\text{WNS} + t_s` (WNS the lowest setup slack over the slow views)
  may arrive later than its stock arrival
* no load's planned slow-corner slew may exceed its stock slew
* the expected gain, the plan's worst slack over the critical loads at the planned slews less the stock worst
  slack over them, must be positive

A plan that fails is refused with the rule (``near_wns``, ``slew`` or ``no_gain``) and the first load that broke
it. The planner also refuses with ``polarity``, ``bounds`` (a lone load that no master reaches) and ``no_room``.

**Order and transaction.** Critical rebuilds are tried only in rounds that have a setup step, so never in the last
round of a run that has more than one. The critical rebuild is the first setup move tried on its tree's cells: the
setup step tries every candidate, the one whose root lies on the path with the lowest slack first, before it ranks
any other move. A candidate that also carries a slew, capacitance or fanout violation on one of its nets is planned in the
electrical step instead, when the buffer-tree step reaches it, and its remaining violations go to the local fixes
after the trial. The rebuild is one transaction, judged in all four views under the setup acceptance rule: TNS must
improve in the slow view whose worst path holds the root with the lowest slack, and no view's setup WNS or TNS may
fall beyond ``setup_noise_ns``. An earlier arrival at a select can open a fast-corner hold or removal miss behind
it, so the trial takes the delay cells that such a miss needs as companions, as electrical fixes do, or is refused.
It is priced like any rebuild (rerouted nets: the root net, the nets of pinned cells and every new net), its
rerouted nets count against ``reroute_cap``, a rebuild that would pass the cap is refused before its trial, and its
planned wires are judged by the wire map. Its cells are the tool's own, so a rebuilt tree is never a candidate
again. A kept rebuild is never undone in the routing session: a detour on one of its new nets is routed again and
otherwise reported.

**Expected gain on a start.** Before a run, the gain on the start's worst path is estimated from its own path
report. Let the worst path leave the root driver, pass *d* stock tree cells with stage delays
:math:`t_1 \ldots t_d` (each cell's delay plus the wire to the next pin) and reach a select, and let the tree have
:math:`n_c` critical leaves. A plan in which every critical leaf is as critical as the worst gives each leaf at
most :math:`D = \max(0, \lceil \log_F n_c \rceil - 1)` levels, so the worst path gains about

.. math::

   G = \sum_{i=1}^{d} t_i - D \, t_s

with the root driver's own stage taken as unchanged. The WNS expected after the rebuild is
:math:`\text{WNS} + G`, but no better than the slack of the worst path that starts elsewhere. With 141 critical
leaves and *F* = 8, *D* = 2, so a stock depth of 6 saves about four stages. The run record sets the measured WNS and
TNS beside this figure.

``scripts/tree_gain.py`` fills the formula in from a fresh session on sign-off's SPEF of the start, for every
critical tree of the start's ``plan.json``, with :math:`t_s` = 0.260 ns (``sg13g2_buf_4`` into 0.05 pF at the slow
corner). On release 3.0's three starts, which build from e9b70b5, in the func slow view, the trees on the worst
path give:

.. list-table::
   :header-rows: 1

   * - start (WNS)
     - tree on the worst path
     - :math:`n_c`
     - stages on the path (ns)
     - *G* (ns)
   * - pktbuf, first start (-0.285)
     - ``u_port[1].u_fifo.read_bin[0]``
     - 129
     - 0.178
     - -0.342
   * -
     - ``_12009_`` (driven by the NOR ``_45204_`` that the pointer tree feeds)
     - 62
     - 0.211, 0.156
     - 0.107
   * - pktbuf drop (-0.561)
     - ``u_port[1].u_fifo.read_bin[1]``
     - 59
     - 0.173, 0.035
     - -0.053
   * -
     - ``_12868_`` (driven by the NOR ``_46597_`` behind the pointer tree)
     - 64
     - 0.217, 0.207
     - 0.164
   * - hdrparse (-0.437)
     - ``_05992_`` (driven by ``_52922_``)
     - 383
     - 0.188, 0.242, 0.198, 0.165, 0.195, 0.191, 0.160
     - 0.817

The worst paths leave the read pointer trees after one or two stages, not through their full depth of five or
six, because the pointer bit first reaches a NOR that drives a second tree of 62 to 64 selects. On the pktbuf
starts the pointer trees therefore have nothing to gain on the worst path (*G* below zero), and the gain, at most
0.11 and 0.16 ns, lies with the NOR-driven trees behind them. On hdrparse the worst path runs seven stages down a
383-select tree, where up to 0.82 ns is expected, less wherever the next worst path, which starts at
``u_fifo.read_bin[1]`` at -0.278 ns, takes over.

**Records.** ``isonzo plan`` lists every candidate on the start in ``plan.json`` under ``critical_trees``, worst
path first, beside the whole rebuilds of ``trees``:

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``root``
     - root driver pin and root net
   * - ``leaves``, ``critical_leaves``
     - the tree's leaves, and those that are critical
   * - ``stock_cells``, ``stock_depth``
     - the tree as read from the database
   * - ``plan``
     - ``cells`` (inserted), ``removed``, ``kept_cells`` (cells of branches and pinned cells), ``depth`` (tree cells
       on the deepest path from the root net to a leaf after the rebuild), ``driver_master``, ``arrival_before``
       and ``arrival_after`` (ns, at the critical load with the lowest stock slack: the timer's arrival, and the
       planner's estimate), ``slack_before`` and ``slack_after`` (the worst slack over the critical loads, ns),
       ``expected_gain`` (ns), ``rerouted_nets``; or ``error`` with the refusing rule and its detail

Each trial writes a ``critical-tree`` line in the decisions log beside its ``trial`` line: ``step``
(``electrical`` or ``setup``), ``root``, ``root_net``, ``leaves``, ``critical_leaves``, ``stock_cells``,
``stock_depth``, ``cells``, ``depth``, ``driver_master``, ``slack_before``, ``slack_after``, ``expected_gain``,
``rerouted_nets``, the ``outcome`` (``kept``, ``undone`` or ``refused``) and, unless kept, the ``rule`` that
refused it (a planner rule, the reason of a tree that cannot be planned at all, such as ``dont_touch`` for a
dont_touch root net, ``reroute_cap``, ``area_budget``, ``crowded_channel``, or the kind of the trial's first
refusal: ``setup``, ``hold``, ``electrical``, ``guard`` or ``progress``), its ``view`` (null for a planner
rule) and its ``figure`` (the refusal's text). The report's ``critical_trees`` gives the same record for every
candidate tried, with its round, and ``report.txt`` gives them as a table. A kept rebuild also appears under
``trees`` with ``kept`` set to ``critical``.

**Planning interface.** The planning functions are pure, in ``isonzo/critical.py``, and take the shared types:

.. code-block:: python

   @dataclass
   class Leaf(Sink):                  # a load of the new tree; required must be set
       arrival: float = 0.0           # stock arrival, slow corner, ns
       slew: float = 0.0              # stock slew, slow corner, ns
       critical: bool = False
       sensitivity: float = 0.0       # k, ns of required time per ns of slew
       model_arrival: float | None = None   # the stock tree timed with the planner's models
       model_slew: float | None = None
       def offsets(self) -> tuple[float, float]   # (arrival - model_arrival, slew - model_slew), 0 where None
       # Sink.dont_touch marks a fixed load that stays on the root net; Sink.polarity is the
       # parity that it needs; Sink.required is q0

   @dataclass
   class Driver:
       name: str                      # driver pin or port
       x: float
       y: float
       launch: float                  # ns, as defined above
       sizes: list[dict[str, CellModel]]   # the present master first, then the larger ones it may take

   @dataclass
   class Split:
       removed: list[str]             # tree cells removed, bottom-up
       branches: list[str]            # top cells of non-critical branches
       pinned: list[str]              # cells kept for held leaves on their output nets
       loads: list[str]               # pins of the new tree: leaves, then inputs of branch tops and pinned cells
       fixed: list[str]               # held leaves on the root net
       moved: list[str]               # loads taken off the output nets of pinned cells

   @dataclass
   class CriticalPlan:
       plan: TreePlan                 # cells top-down, depth in planned cells, estimates, sink_slew, sink_delay
       driver_master: str
       arrival: dict[str, float]      # planned arrival per load, slow corner, ns
       slew: dict[str, float]         # planned slew per load, slow corner, ns
       required: dict[str, float]     # q(s) at the planned slew
       depth: dict[str, int]          # planned cells between the root net and each load
       slack_before: float            # worst stock slack over the critical loads
       slack_after: float             # worst planned slack over them
       gain: float                    # slack_after - slack_before

   @dataclass
   class Refusal:
       rule: str                      # near_wns, slew, no_gain, polarity, bounds, no_room, no_critical_leaf
       detail: str

   def candidate(tree: BufferTree, paths: list[list[str]], min_leaves: int) -> bool
       # paths: pin names of each worst path, startpoint first; names compared in the timer's spelling
   def split(tree: BufferTree, critical: set[str], held: set[str]) -> Split
   def required_at(leaf: Leaf, slew: float) -> float
   def rank(leaves: list[Leaf], slews: dict[str, float] | None = None) -> list[Leaf]
       # latest required time at the given slews first (the stock slews where a load has none), ties by name
   def plan_critical(driver: Driver, leaves: list[Leaf], buffers: list[dict[str, CellModel]],
                     inverters: list[dict[str, CellModel]] | None, wire: WireModel, bounds: Bounds,
                     stage_delay: float, wns: float, corner: str, floor: Floor | None = None,
                     grid: ObstacleGrid | None = None, prefix: str = "isonzo_1", net: str | None = None,
                     first: int = 1) -> CriticalPlan | Refusal
       # corner: the slow corner, whose figures the leaves carry
   def stock_timing(tree: BufferTree, driver: Driver, cells: dict[str, dict[str, CellModel]],
                    pins: dict[str, Sink], wire: WireModel, corner: str) -> dict[str, tuple[float, float]]
       # model arrival and slow-corner slew at every load pin of the stock tree; cells: tree cell -> models,
       # pins: every load pin's place and capacitance
   def check(leaves: list[Leaf], plan: CriticalPlan, stage_delay: float, wns: float) -> list[str]
       # the acceptance of a plan: one text per broken rule and load, each starting with the rule's name
   def expected_gain(leaves: list[Leaf], plan: CriticalPlan) -> float
   def path_gain(stage_delays: list[float], critical_leaves: int, stage_delay: float, fanout: int = 8) -> float
       # G of the expected gain on a start

Acceptance
~~~~~~~~~~

A fix is kept only when, in every view:

* no touched or neighbouring pin gains a slew, capacitance or fanout violation
* no endpoint that the transaction does not target falls below half the hold band, or, where it already lies
  below that, by more than ``setup_noise_ns`` (unless the same transaction repairs it); this holds for electrical,
  clock-net and hold fixes as for setup moves
* setup WNS and setup TNS are each no worse than ``setup_noise_ns``
* for a setup move, TNS improves in the view that asked for it
* on every net that the transaction changes (whose parasitics are estimates until the reroute, or kept from the
  extraction for a cell resized in place), no pin ends above the slew or capacitance guard times its limit where
  it lay lower before; a pin that was already above it may end at most 0.5% above the value at which the round
  first saw it, however many trials touch it. Pins that the transaction adds are held to the same guard in hold
  and setup fixes, and left to the planner's bounds in electrical and clock-net fixes, whose trees are planned
  within the guard

Electrical, clock-net and hold fixes are needed for sign-off, and setup TNS is a figure to improve, so these
fixes may spend slow-view setup TNS where setup moves may not: a transaction of N such fixes may lose up to
N × 1% of the start's slow TNS (summed over the slow views), and one round's fixes together up to 10% of it,
as long as no view's WNS gets worse. The setup repair that follows in the same round works against that loss.
Fast views keep the rule above.

A kept move is never reversed later in the run, in the same round or a later one, so the modes cannot trade a
move back and forth.

A critical tree's rebuild may replace cells of moves kept earlier in the round, such as an upsized tree buffer that
it removes. This is no reversal, because the rebuild is judged against the state that holds those moves, and the
cells that it removes are gone rather than set back.

Guard bands
-----------

The tool's own extraction and timing are compared with sign-off's on the same start database, view by view (the
correlation record in ``runs/``). The guard bands cover that spread, so that a fix that passes in the tool also
passes sign-off:

.. list-table::
   :header-rows: 1

   * - band
     - value
     - applied as
   * - slew
     - 0.90
     - target = 0.90 x each pin's own limit
   * - capacitance
     - 0.90
     - target = 0.90 x the driver's limit
   * - hold
     - 0.02 ns
     - hold target = 0 + 0.02 ns
   * - setup noise
     - 0.005 ns
     - TNS change treated as no change

On the unedited reduced pktbuf start the tool's extraction and timing equal sign-off's to the printed digit in every
view, once both read the same Liberty (the flow platform's copies), so the bands only cover the estimates of
edited nets against the next extraction. Those estimates missed the extraction by up to 45 ps of hold at the
SRAM inputs (a delay cell planned to +40 ps came out at -5 ps in CI's round), so the pktbuf run configurations set
the hold band to 0.06 ns. The slew and capacitance bands stay at
the plan's 0.90 until a full-size round measures their spread. The last round widens the slew and capacitance
bands by the gap between the previous round's estimates and its extraction.

Budgets
-------

Cell area (fill, tap and decap excluded, antenna diodes included) may grow by ``area_pct`` (3%) over the start.
Electrical and hold repairs take what they need first, and setup takes the rest less ``reserve_fraction`` (a fifth)
of the budget, which is kept for the last round's electrical and hold repairs. Removed buffers are credited back.
A fix is planned only within the area left after the fixes already planned into its batch, so that the fixes of
one batch cannot overrun the budget together.

Every step budget and the number of rounds is a count, so that the same inputs give the same change list on any
machine: the round limit, two electrical passes, three hold passes (six with the passes that only wait for a
changed net) and ``setup_trials`` setup trials a round, batches of eight, and the rebuilds' ``reroute_cap``. Nothing
the tool decides depends on the time a step took. ``minutes`` is a guard against a runaway run only: when the
run's wall time passes it, the step under way stops where it stands, no further round starts, and the report says
so and marks the result as not reproducible (``reproducible: false`` with the step that the guard cut).

A round should fit the hour. The times expected for a 30,000-cell block on 15 cores are:

.. list-table::
   :header-rows: 1

   * - step
     - budget (minutes)
   * - validate and load four views
     - 3
   * - extraction, both corners
     - 3
   * - electrical, hold and setup planning and trials
     - 10
   * - ECO route (global, detailed, antenna, fill)
     - 10
   * - reload and time
     - 2

Two rounds take about 56 minutes. These times are what the counts above were sized for; the tool measures them
and reports them, but never decides on them.

The routing step's time is a fixed part and a part per net, not one rate. Round 1 of run L destroyed 917 nets in
467 s and round 2 54 nets in 295 s, which gives 284 s plus 0.20 s a net. The fit (``isonzo.detour.reroute_fit``) is
the least-squares line through every round's point :math:`(|D|, t)`, with :math:`t` the round's ``route`` step
time in the report (every session of the routing step) and :math:`|D|` its ``rerouted_nets``. Any cap on
rerouted nets comes from the fit and the ten minutes of the ECO route above: :math:`\lfloor (600 - 284) / 0.20
\rfloor` = 1,580 nets a round in all, of which round 1 of run L used 917. The rebuilds' ``reroute_cap`` of 200
and the run-time budget of the critical-tree rebuilds lie within what is left, and both are taken again from a
full run with rebuilds, whose record gives the fit.

Room
----

New cells go on free sites (fill counts as free) within ``search_radius_um`` of the planned point, never on or
under a macro, its halo or a placement blockage, and never by moving an existing cell. Besides sites, an edit
needs routing tracks for its new wires, and these are judged on the measured wire use.

At the start of a round, the routed wires of the round's database are measured on the global-routing grid (cells
of 15 pitches of the lowest routing layer on a side): each cell's use of every routing layer between ``min_layer``
and ``max_layer``, in tracks, against its capacity (the layer's tracks across the cell, less the layer's
``layer_adjustments`` share). An edit is judged by the change that it makes. The wires of every net that it
destroys (every net whose pins it changes) are taken off the map, and its planned wires (the estimate trees of
its nets, each edge laid as an L over the grid) are put on. Of an edge's two Ls, the one that takes fewer cells
above the limit is laid, and on a tie the one that leaves its fullest cell lower. A horizontal edge needs the
horizontal layers of the range and a vertical edge the vertical ones. The edit is refused only where a grid cell
on its new wires then lies above ``congestion_limit`` of the capacity of the layers that they need, taken
together, and lay lower before or rose. The refusal names the cell, and the planner tries the edit once more with
that cell treated as an obstacle. The map is brought up to date as edits are kept, so that two edits cannot spend
the same spare track, and goes back when an edit is undone.

The map and the global router read one capacity model (see Capacity model), so the limit is where the router still
takes what the map accepts. It is

.. math::

   L = \min\bigl(L_{router},\ u_{start},\ r - 0.05\bigr)

rounded down to 0.01, where:

* :math:`L_{router}` is the capacity that the adjustments' rounding can hide. Each adjustment is rounded up by less
  than 0.05 of the layer's tracks, so in a direction whose layers have :math:`T_l` tracks per cell it loses at most
  :math:`\sum 0.05\,T_l` of :math:`\sum \lfloor T_l \rfloor (1 - a_l)`. On our kit the cell is 7.2 um, Metal2
  and Metal4 (vertical, pitch 0.48 um) have 15 tracks, and Metal3 and Metal5 (horizontal, pitch 0.42 um) have
  17.14. Vertically the loss is 1.5 of 18.0 tracks (0.083) and horizontally 1.71 of 22.95 (0.075), so
  :math:`L_{router}` = 1 - 0.083 = 0.917.
* :math:`u_{start}` is the lowest, over release 3.0's three starts, of the highest ratio :math:`U / C` that the start's
  own routes reach in any cell, both directions' layers taken together, since those routes closed with no
  marker. The first full pktbuf start reaches 1.09 horizontally and 1.07 vertically, and the reduced start of the
  drop's RTL 0.75 in both.
* :math:`r` is the lowest ratio :math:`M + P` over :math:`C` of a forcing cell of a detour that stayed, or of a
  cell under a router marker, over every round of the three starts' full runs with this model.

:math:`u_{start}` of the drop and of hdrparse, and :math:`r`, are not measured yet. The run record that measures
them fills the formula. Until then :math:`L` is :math:`L_{router}` at most, and ``congestion_limit`` keeps its
default of 0.90, below it. The blocks' run configurations keep 1.0, above :math:`L`, because at 0.90 a full run
refused three repairs at 0.90 to 0.92 that the run before had routed with no marker. A detour that the higher
limit causes is retried or undone as above.

Channels between macros narrower than ``crowded_channel_um`` are obstacles to the obstacle grid, except that the
grid enters a channel to reach a load that lies inside it. A new cell may still take a site in a channel where
none lies nearer outside it, since the map judges its wires. A violation that no edit can fix is reported as
``crowded_channel`` where the wires were refused and as ``no_room`` where no free site was found.

Bars
----

Every figure that a bar rests on comes from tools in a fresh process, never from isonzo's own report.

.. list-table::
   :header-rows: 1

   * - bar
     - measured by
   * - zero max-slew, max-capacitance, max-fanout and hold violations in every view, except listed cases shown
       to be unfixable
     - signoff's timing group (electrical and slack) on the result
   * - slow-corner setup TNS at most half the baseline's in each mode, and WNS no worse
     - a fresh OpenROAD session per view on signoff's extracted SPEF (``scripts/view_figures.py``)
   * - cell area growth at most 3%
     - signoff's placement figure ``cell_area_um2`` against the start's
   * - DRC within the noise of a rerun with no edits, and no marker that the start lacks
     - signoff's drc check on the start, the rerun and the result, markers matched by rule and place
   * - logic unchanged
     - signoff's equiv against the start netlist, and frozen with logic, pins and outline kept
   * - run time under 60 minutes
     - the report's wall time

Frozen starts
-------------

The bars are measured against a start that must be rebuilt byte for byte from a clean checkout, since a block
takes hours to build and a machine can be replaced. A frozen start is built by ``make baseline`` from its own
sources: the block's folder, or a frozen copy under ``blocks/BLOCK/frozen/CONFIG`` once the block's own sources
have moved on. A later change to a frozen start's RTL, SDC or flow settings comes as a new configuration with a new
start, except a mend of a bug in the block, which is built again as a new start of the same configuration and
listed with its new hashes; the release records name the commits at which the earlier starts build.
``blocks/frozen.toml`` lists every frozen start, and ``scripts/frozen.py`` checks it.

.. list-table::
   :header-rows: 1

   * - start
     - sources
     - inputs hash
     - ``6_final.odb`` SHA-256
   * - pktbuf ``full``, the first start of release 1.0
     - ``blocks/pktbuf/frozen/full``, release 1.0's copy with the reset mends
     - ``b34c47f3...``
     - ``501414cd...``
   * - pktbuf ``drop``
     - ``blocks/pktbuf`` with ``PKTBUF_DROP``
     - ``1dfdd999...``
     - ``49cb417e...``
   * - hdrparse ``full``
     - ``blocks/hdrparse``
     - ``8ee89d86...``
     - ``6ba50815...``

All three were built with OpenROAD 26Q2 and Yosys 0.69, on the flow scripts, platform and SRAMs whose tools hash
``blocks/frozen.toml`` gives, and with 4 flow threads. These are the starts built again from the reset mends and the
corrected mode-2 budgets (``runs/mended-starts.md``); release 3.0's starts, with inputs ``df6928b4...``,
``4d034b70...`` and ``4df49997...``, build from commit e9b70b5.

The *inputs hash* is the SHA-256 of the lines ``SHA256  PATH``, one per input file: every file under the sources'
``rtl`` folder in byte order of its path, then the ``flow`` files other than the ``area_*.mk`` files, then the
configuration's ``area_CONFIG.mk``. PATH is the file's path in the repository with a frozen copy's folder written
as the block's own (``scripts/inputs_hash.sh --as``), so that a copy keeps the hash that the block's folder gave.
The *tools hash* is the SHA-256 over the version lines of ``openroad -version`` and ``yosys -V``, then one line
``SHA256  NAME`` per file of the flow's Makefile, its scripts, the ihp-sg13g2 platform and the kit's standard-cell
and SRAM libraries, sorted by path within each.

``make baseline`` on a frozen start refuses to build, and fails, when either hash differs from the listed one.
Before anything runs on a start, built or kept, its ``6_final.odb`` is compared with the listed SHA-256, and a
mismatch fails the target, so ``make eco`` never runs on another database. A configuration that is not listed
(CI's reduced starts) is built without these checks. The flow's thread count (``NUM_CORES``) is a part of the
configuration: ``flow_threads`` of a frozen start, or 4 for any other, whatever ``CORES`` the make target is given.
The no-edit rerun and the layout judge of a result use the same count.

Change list
-----------

The change list (``changes.tcl``) is a Tcl file that OpenROAD sources after ``isonzo/tcl/eco.tcl``. The first
line is a comment that says the file is generated by isonzo. Every line is one call:

.. list-table::
   :header-rows: 1

   * - line
     - meaning
   * - ``isonzo::start SHA256``
     - the SHA-256 of the start database file; replay refuses any other start
   * - ``isonzo::route_threads N``
     - the thread count of the run's routing sessions (``[route] threads``), once, before the first round; replay
       routes every round on it whatever its own configuration says, and a list without the line is replayed on
       the configuration's count, with a note saying so
   * - ``isonzo::round_begin N`` / ``isonzo::round_end N``
     - brackets one round's edits; in replay, ``round_end`` runs the ECO route and extraction
   * - ``isonzo::remove_fill X0 Y0 X1 Y1``
     - removes fill cells that overlap the box (microns)
   * - ``isonzo::insert_cell NAME MASTER IN_NET OUT_NET X Y ORIENT {LOADS}``
     - places a buffer, inverter or delay cell at (X, Y), drives a new net OUT_NET and moves the listed load pins
       (``inst/pin`` or port names) from IN_NET onto it
   * - ``isonzo::remove_cell NAME``
     - removes a buffer or inverter pair's buffer, moving its loads back to its input net
   * - ``isonzo::resize NAME MASTER [X Y ORIENT]``
     - swaps the master, keeping the origin; with X Y ORIENT the cell's lower-left corner goes to (X, Y) in that
       orientation, for a larger cell that has no free sites beside it
   * - ``isonzo::move_loads NET {LOADS}``
     - moves load pins onto NET
   * - ``isonzo::swap_pins NAME PIN_A PIN_B``
     - exchanges the nets of two commutative input pins
   * - ``isonzo::retry NET X0 Y0 X1 Y1 {NETS}``
     - a retry of the detour NET: the box (microns) that loses the capacity model's region adjustments, and the
       untouched nets routed with it, whose wires the routing session destroys with the round's
   * - ``isonzo::undo K``
     - edit K of the round (see Undo) does not run, nor the ``remove_fill`` line before it

Coordinates are in microns on the database grid, and every name is explicit, so a replay takes the same path as
the run. New instances are named ``isonzo_R_K`` and new nets ``isonzo_net_R_K`` (round R, edit K).

The retry and undo lines are the routing step's decisions (see Routing step). They follow ``isonzo::round_begin``
and come before the round's first edit line, the retries first in the order in which they were decided and then
the undo lines by rising K. A view server never receives them. In the routing session an ``isonzo::retry`` line
records its nets, which lose their wires after the round's edits and are routed again, and an ``isonzo::undo`` line
makes the edit that it names return without a change. The box of a retry is read from the line before the session
builds its grid. Replay sources these lines as the run wrote them and decides nothing again, so it routes every
round exactly as the run's last session of that round did.

Report
------

``report.json`` has these fields. ``report.txt`` gives the same figures as tables.

.. list-table::
   :header-rows: 1

   * - field
     - content
   * - ``start``
     - configuration path, start database SHA-256
   * - ``views``
     - per view, ``before`` and ``after``: ``max_slew``, ``max_capacitance``, ``max_fanout`` counts, ``hold_wns``,
       ``hold_tns``, ``hold_count``, ``setup_wns``, ``setup_tns``, ``setup_count`` (ns)
   * - ``cells``
     - ``added``, ``resized``, ``removed``, and each by repair kind
   * - ``area``
     - ``start_um2``, ``final_um2``, ``growth_pct``, ``budget_um2``, ``reserve_um2``, used by repair kind
   * - ``rounds``
     - per round: step times (s, ``route`` for the whole routing step), edits, router markers,
       ``rerouted_nets``, the ``retries``, ``undos`` and ``detours`` of its routing step (see Records), the
       returned round and, for it, the reason it was
       chosen over the last round in the terms of the best-round rule
   * - ``trees``
     - per rebuilt net: sinks, buffers, the lower bound above, depth;
       per touched buffer tree also the root, leaves, stock cells and depth before, cells and depth after, the
       rerouted nets, whether the rebuild or the local fixes were kept, and the round
   * - ``critical_trees``
     - per critical tree tried: its round and the fields of its ``critical-tree`` decisions line (see Critical
       trees)
   * - ``dont_touch``
     - ``listed_cells`` and ``listed_nets``, the number of start objects that the patterns match, and
       ``derived_cells`` and ``derived_nets``, the names of the chain objects kept with them
   * - ``reproducible``, ``guard``
     - ``reproducible`` is false when the runaway guard stopped a step, and ``guard`` then names the step (such as
       ``round 2 setup``, or ``round 3`` for a round that it kept from starting); otherwise true and null
   * - ``remaining``
     - every violation left: view, kind, object, value, limit, reason, detail. Slow-view setup endpoints below
       zero are listed too (kind ``setup``), since the setup bar is on TNS and leaves endpoints negative
   * - ``runtime_s``
     - wall time of the run

Decisions log
-------------

Each round writes ``roundN/decisions.log`` in the run folder. Every trial gets one plain line per fix (kind, target,
note, cells, area, and ``kept`` or ``undone:`` with its first four problems), followed by a line per companion
hold fix. Beside these, structured lines give the record in full: a tag, one space and a JSON object on the rest of
the line.

.. list-table::
   :header-rows: 1

   * - tag
     - fields
   * - ``views``
     - per view name, its ``mode``, ``corner`` and corner ``role``; the first line of the log
   * - ``hold-plan``
     - one planned hold endpoint: ``endpoint``, the fast ``view`` that sees it, ``slack``, ``need``, the failing
       ``path`` (pins from the launch point to the endpoint), ``passed`` (the pins nearer the endpoint than the
       chosen one, or every pin where none was chosen, each with its ``stage`` and a ``reason``: ``dont_touch``,
       ``setup`` with the slow ``view``, its ``mode``, the setup ``room`` and what the cells ``needs``, ``chain``
       where more than four cells would be needed, or ``no_cell`` where the pin takes none),
       ``chosen`` (``pin``, ``stage``, ``master``, ``cells``, or null) and the ``outcome`` (``planned`` or the
       endpoint's reason)
   * - ``detour``, ``retry``, ``undo``
     - the routing step's records (see Records): a detour of the final session's global route, a retry and an
       undone net
   * - ``critical-tree``
     - one critical tree tried, planned or refused (see Critical trees)
   * - ``trial``
     - one transaction: ``purpose``, ``verdict``, the ``fixes`` and ``companions`` with their targets and
       endpoints, the hold misses ``opened`` that called for the companions, and the ``refusals`` of an undone
       trial, each with its ``kind`` (hold, setup, electrical, guard, progress, refused, companion, other),
       ``view`` and ``pin``

A stage counts the cells between a pin and the endpoint, so the endpoint is stage 0 and the input of the gate
that drives it is stage 1. A slow-TNS allowance refusal gives one record per slow view with the ``loss`` of that
view. ``scripts/hold_conflicts.py RUN`` reads the logs and ``report.json`` and tabulates, per mode, the hold
trials undone for slow-corner setup, the hold pins passed over for setup room, the hold fixes kept upstream of
them, the electrical fixes kept with companion delay cells, the setup moves undone for opening hold, and the
``hold_setup_conflict`` endpoints left. It fails on any line that it cannot read.

Reasons
-------

Every remaining violation carries exactly one reason. A violation without one is a tool error.

.. list-table::
   :header-rows: 1

   * - reason
     - meaning
   * - ``dont_touch``
     - the net or cell is dont_touch, or every fix needs a dont_touch object edited
   * - ``macro_pin``
     - a macro pin's Liberty limit lies below its own table's range, so no load meets it
   * - ``clock_net``
     - a clock net on which resizing and load splitting were tried and rejected. Where the split could not be
       planned after a rejected resize, the split's own reason (``no_room`` or ``area_budget``) is given
       instead, with the resize's refusal in the detail
   * - ``no_room``
     - no free site within the search radius (three times it for a delay cell or a clock split's buffer) takes
       the planned cell
   * - ``crowded_channel``
     - free sites exist, but the new wires would take a routing-grid cell above ``congestion_limit``, or the
       routing step undid the fix because its net stayed a detour or held a router marker (see Undo)
   * - ``hold_setup_conflict``
     - no pin on the failing hold path has setup room for the delay it needs (both figures given)
   * - ``area_budget``
     - the area budget is spent
   * - ``port_constraint``
     - the violation follows from a port's SDC driver or load
   * - ``not_converged``
     - a fix exists but the round limit was reached, or the runaway guard stopped the step. The detail gives the
       last rejected fix's refusal, or says that the guard stopped the step before the net or endpoint was
       reached, or, where no repair was
       planned on it, that the violation showed only at the extraction after the last round, whose estimates met
       it, and, where the returned round's global route detoured the violation's net, the detour's guide length
       and pin spread. For a setup endpoint, the detail says whether the setup repair planned moves on its worst path (and in
       which round) or did not reach it
