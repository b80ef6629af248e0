isonzo internals
================

This page fixes the interfaces between the package's modules, so that each can be built and tested on its own.
Units inside the package are microns, nanoseconds, picofarads and ohms everywhere, whatever a file uses.

Modules
-------

.. list-table::
   :header-rows: 1

   * - module
     - content
   * - ``isonzo/model.py``
     - shared dataclasses (below); no logic beyond small helpers
   * - ``isonzo/config.py``
     - ``load_config(path) -> RunConfig``; raises ``InputError``. ``name_pattern(glob)`` gives the regular
       expression of a ``[dont_touch]`` pattern, which validation, the report and ``scripts/dont_touch_check.py``
       share with ``isonzo::mark_dont_touch``
   * - ``isonzo/dont_touch.py``
     - ``kept_objects(instances, nets, chains, cell_patterns, net_patterns, diodes) -> KeptObjects``: the listed
       objects and the buffer chains derived from them; ``from_design`` and ``from_block`` feed it from the
       validation dump and from an odb block. Validation stores the derived names in the configuration's
       ``DontTouch``, and ``scripts/dont_touch_check.py`` calls ``from_block``
   * - ``isonzo/liberty.py``
     - a small Liberty reader: cells, pins, limits, first table indices, areas, buffer and inverter functions,
       and ``cell_model(library, master, corner) -> CellModel`` fitted from the delay and slew tables
   * - ``isonzo/validate.py``
     - ``validate(config, session) -> list[Finding]``; the checks of the specification's input table
   * - ``isonzo/server.py``
     - ``ViewServer`` and ``ViewPool`` (OpenROAD processes over pipes)
   * - ``isonzo/tcl/server.tcl``
     - the server loop: read a line, ``eval`` it under ``catch``, print one ``@@isonzo`` JSON line
   * - ``isonzo/tcl/eco.tcl``
     - the change-list procedures of the specification (``isonzo::insert_cell`` and the rest); the same file is
       sourced by view servers, the routing session and replay
   * - ``isonzo/tcl/query.tcl``
     - timing and database queries that return JSON
   * - ``isonzo/changes.py``
     - ``ChangeList`` writer and reader, start checksum
   * - ``isonzo/route.py``
     - writes and runs the ECO routing session of one round
   * - ``isonzo/extract.py``
     - extraction with the configured rules, one SPEF per corner by capacitance scale
   * - ``isonzo/spef.py``
     - SPEF index by net, fragment writer for estimated nets and for restoring saved nets
   * - ``isonzo/room.py``
     - ``Floor`` (sites, occupancy, obstacles, crowded areas, congestion map) and ``ObstacleGrid``
   * - ``isonzo/steiner.py``
     - rectilinear Steiner trees, on the open plane and on an obstacle grid
   * - ``isonzo/tree.py``
     - bounded-load buffer trees for non-critical sinks, polarity program for inverters
   * - ``isonzo/forest.py``
     - buffer trees read from the netlist (tree cells, leaves, polarity, depth), subtree choice and pricing
   * - ``isonzo/wiremap.py``
     - the measured wire use per routing-grid cell and layer, and the room test of an edit's wires
   * - ``isonzo/treefix.py``
     - the electrical step's buffer-tree candidates: pricing, the cheaper alternative first, the fallback
   * - ``isonzo/plan.py``
     - ``isonzo plan``: whole rebuilds planned on the start, written to ``plan.json`` and ``plan.txt``
   * - ``isonzo/buffering.py``
     - delay-driven buffering of critical sinks (van Ginneken) and repeaters on long nets
   * - ``isonzo/criticality.py``
     - the per-sink split into critical and non-critical
   * - ``isonzo/critical.py``
     - critical trees rebuilt for delay: candidates, the split of a tree, ranking at planned slews, the planner,
       the acceptance of a plan and the expected gain (interface in the specification's section on critical
       trees); ``setupfix.CriticalStep`` reads the timer and tries the rebuilds
   * - ``isonzo/hold.py``
     - hold insertion points and their acceptance
   * - ``isonzo/setup.py``
     - setup moves
   * - ``isonzo/coordinator.py``
     - rounds, repair order, transactions, acceptance, budget, best-round choice
   * - ``isonzo/report.py``
     - ``report.json`` and ``report.txt``
   * - ``isonzo/decisions.py``
     - the structured lines of a round's decisions log (``line``, ``trial_record``, ``problem``) and the reader of a
       whole log (``read``), which raises ``LogError`` on a line that it does not know
   * - ``isonzo/cli.py``
     - the commands; ``python -m isonzo`` and the ``isonzo`` script call ``cli.main``

Shared types
------------

These live in ``isonzo/model.py``. Corners are keyed by the corner name from the configuration.

.. code-block:: python

   @dataclass
   class Rect:
       x0: float; y0: float; x1: float; y1: float

   @dataclass
   class Sink:
       name: str                      # "inst/pin" or a port name
       x: float
       y: float
       cap: dict[str, float]          # pin capacitance per corner, pF
       max_slew: dict[str, float]     # the pin's own limit per corner, ns (library default where the pin has none)
       slack: float | None = None     # worst setup or recovery slack over the slow views, ns
       required: float | None = None  # latest allowed arrival at the pin over the slow views, ns
       polarity: int = 0              # 0: same as the driver's output, 1: inverted
       dont_touch: bool = False
       period: float | None = None    # period of the clock that captures the worst setup or recovery path,
                                      # the shortest over the slow views, ns; None when untimed

   @dataclass
   class CellModel:                   # one buffer, inverter or delay master at one corner
       name: str
       inverting: bool
       area: float                    # um2
       width: float                   # um
       input_cap: float               # pF
       max_cap: float                 # pF, after the guard band
       max_fanout: int
       delay: tuple[float, float]     # d0 (ns), r (ns/pF): delay = d0 + r * load, at the reference input slew
       slew: tuple[float, float]      # s0 (ns), k (ns/pF): output slew = s0 + k * load

   @dataclass
   class WireModel:
       r_per_um: dict[str, float]     # ohm/um per corner
       c_per_um: dict[str, float]     # pF/um per corner

   @dataclass
   class Bounds:
       max_fanout: int = 8
       max_slew_fraction: float = 0.9 # target slew = fraction x each sink's own limit
       max_cap_fraction: float = 0.9  # target load = fraction x the cell's max_capacitance
       max_depth: int | None = None   # buffer levels between the driver and any sink

   @dataclass
   class PlannedCell:
       name: str
       master: str
       x: float                       # lower-left corner on a legal site
       y: float
       orient: str
       input_net: str
       output_net: str
       loads: list[str]               # sink names and names of other planned cells' input pins ("name/A")

   @dataclass
   class TreePlan:
       net: str
       cells: list[PlannedCell]       # in top-down order
       depth: int
       lower_bound: int
       estimates: dict[str, "NetEstimate"]  # net name -> estimated parasitics, every net of the plan
       sink_slew: dict[str, float]    # estimated worst-corner slew at each sink, ns
       sink_delay: dict[str, float]   # estimated slow-corner delay from the driver to each sink, ns

   @dataclass
   class NetEstimate:
       net: str
       driver: str                    # "inst/pin" or port
       nodes: list[tuple[str, float, float]]        # (name, x, y); pins carry their pin names
       edges: list[tuple[int, int, float]]          # (node index, node index, length um)

The tree builders take the driver as a ``Sink``-like record with its cell's ``CellModel`` per corner, the sinks,
the candidate ``CellModel`` lists, a ``WireModel``, ``Bounds``, a ``Floor`` and an ``ObstacleGrid``, and return a
``TreePlan`` or raise ``NoRoom`` or ``Unbuildable`` with a reason from the specification's list.

View server
-----------

.. code-block:: python

   class ViewServer:
       def __init__(self, name, mode, corner, config, db, spef, workdir): ...
       def start(self) -> None
       def call(self, tcl: str, timeout: float = 600) -> object   # raises ServerError
       def stop(self) -> None

   class ViewPool:
       def __init__(self, servers: list[ViewServer]): ...
       def call_all(self, tcl: str) -> dict[str, object]          # in parallel, by view name
       def begin(self) -> None; def commit(self) -> None; def rollback(self, nets: list[str]) -> None

The queries in ``query.tcl`` return plain JSON objects:

.. list-table::
   :header-rows: 1

   * - procedure
     - result
   * - ``isonzo::summary``
     - counts and WNS/TNS as in the report's view fields
   * - ``isonzo::electrical``
     - ``[{kind, pin, net, value, limit}]`` for every slew, capacitance and fanout violation
   * - ``isonzo::hold_endpoints LIMIT``
     - ``[{pin, slack}]`` for every endpoint with hold slack below LIMIT
   * - ``isonzo::setup_endpoints LIMIT``
     - the same for setup
   * - ``isonzo::judge HOLD_LIMIT`` (``repair.tcl``)
     - ``{summary, electrical, hold}`` for judging a transaction: the electrical list, the endpoints with hold slack
       below HOLD_LIMIT (named as the database names them, with escaped brackets, where ``isonzo::hold_endpoints`` gives
       the timer's names), and a summary whose counts equal ``isonzo::summary``'s (but for fanout, where antenna diodes are no load, as in
       the written netlist) but are taken from that list and
       one pass over the endpoints. Each of the timer's checks walks every pin (about 0.25 s at 47,000 cells), so
       the judgement makes each walk once: on the full pktbuf start it took 1.9 s against 4.9 s for
       ``summary``, ``electrical`` and the hold list asked one by one, with the same figures
   * - ``isonzo::settle`` (``repair.tcl``)
     - brings arrivals and required times up to date without the checks; called after every undo and before a
       setup move is planned
   * - ``isonzo::net NAME [PERIODS]``
     - driver, driver master, sinks with location, pin capacitance, pin limits, setup and hold slack and the
       period of the clock that captures the sink's worst setup or recovery path (the mode's shortest period where
       no clock captures it), wire capacitance, dont_touch, clock flag. With PERIODS 0 the periods are left out:
       each costs a path search (30 to 50 ms a sink that is not an endpoint on the full pktbuf, 4 ms on the
       reduced one)
   * - ``isonzo::pin_slack PIN``
     - worst setup and hold slack through the pin
   * - ``isonzo::nets NAMES``
     - ``isonzo::net`` of each net, in one reply
   * - ``isonzo::buffer_graph``
     - ``{cells, nets}``: every instance with exactly one signal input and one signal output (name, master, both
       pins and nets, input pin location, dont_touch) and every signal net (driver, loads, clock flag from the
       timer's clock network, dont_touch), by database names; 3.2 s on the full pktbuf's 46,522 nets
   * - ``isonzo::floor``
     - rows, sites, instances with boxes and a fill flag, macros, halos, blockages

Planning functions
------------------

These are pure Python, take the shared types and touch no OpenROAD process, so that the unit tests can drive
them with small hand-made cases.

.. code-block:: python

   # criticality.py
   def split(sinks: list[Sink], margin_of: float | Callable[[Sink], float]) -> tuple[list[Sink], list[Sink]]
       # (critical, non_critical); a sink is critical when its slack is below its margin, one float for every
       # sink or margin_of(sink) for each; a sink with no slack (untimed) is non-critical
   def margin(period: float, tree_delay: float) -> float
       # the specification's criticality margin

   # steiner.py
   def rsmt(points: list[tuple[float, float]]) -> list[tuple[int, int]]
       # rectilinear Steiner tree over the points; Steiner points appended after the inputs; returns the
       # points list (inputs first) and edges as index pairs
   class ObstacleGrid:
       def __init__(self, die: Rect, pitch: float, obstacles: list[Rect], channels: list[Rect] = ()): ...
           # channels block as obstacles do, but tree() opens every channel that holds its root or a point
       def with_obstacles(self, boxes: list[Rect]) -> "ObstacleGrid"
       def blocked(self, x: float, y: float) -> bool
       def path(self, a, b) -> list[tuple[float, float]]    # shortest rectilinear path around obstacles
       def tree(self, root, points) -> tuple[list[tuple[float, float]], list[tuple[int, int, float]]]
           # obstacle-avoiding tree: nodes (root first, then points, then Steiner and bend points) and
           # edges with routed length

   # room.py
   class Floor:
       def __init__(self, rows: list[dict], placed: list[dict], obstacles: list[Rect], crowded: list[Rect]): ...
           # rows: {name, x, y, site_width, site_height, count, orient}; placed: {name, master, box: Rect, fill}
       def find_site(self, x, y, width, radius) -> tuple[float, float, str] | None
           # nearest free run of sites (fill is free) whose box lies outside obstacles, or None
       def in_crowded(self, x, y) -> bool
       def reserve(self, name, x, y, width) -> None
       def release(self, name) -> None
       def barring(self, boxes: list[Rect])       # context manager: sites under boxes are obstacles inside it

   # tree.py
   def lower_bound(sinks: list[Sink], bound_cap: float, max_fanout: int = 8, root_cap: float | None = None) -> int
       # max(0, ceil((total sink load - root_cap) / bound_cap), ceil((len(sinks) - F) / (F - 1))), F = max_fanout,
       # root_cap the root's own load limit (bound_cap when None)
   def build_tree(driver: Sink, driver_model: dict[str, CellModel], sinks: list[Sink],
                  buffers: list[dict[str, CellModel]], wire: WireModel, bounds: Bounds,
                  floor: Floor | None = None, grid: ObstacleGrid | None = None,
                  inverters: list[dict[str, CellModel]] | None = None,
                  prefix: str = "isonzo_1") -> TreePlan
       # every buffer and the driver within load, fanout and each sink's slew bound in every corner,
       # depth within bounds.max_depth, polarity kept when inverters are given

   # forest.py
   @dataclass
   class GraphCell:                   # one instance with a single input and a single output signal pin
       name: str; master: str
       input_pin: str; output_pin: str    # "inst/pin"
       input_net: str; output_net: str
       x: float; y: float
       dont_touch: bool = False
   @dataclass
   class GraphNet:
       name: str
       driver: str | None             # "inst/pin" or port, None when undriven
       loads: list[str]               # "inst/pin" or port names
       clock: bool = False
       dont_touch: bool = False
   def tree_cell_kinds(cells: list[GraphCell], nets: dict[str, GraphNet], library, config) -> dict[str, str]
       # instance -> "buffer" or "inverter" for every tree cell under the specification's rules; library is a
       # CellLibrary or Liberty sets by corner. A cell whose input net is dont_touch is no tree cell either,
       # since its removal would change that net's pins
   def read_trees(cells: list[GraphCell], nets: dict[str, GraphNet], kinds: dict[str, str]) -> dict[str, BufferTree]
       # every buffer tree, keyed by root net; a net with no tree cell below it is a tree of its own
   @dataclass
   class BufferTree:
       root_net: str
       root_driver: str | None
       cells: dict[str, GraphCell]    # tree cells by instance
       inverting: dict[str, bool]
       driven_by: dict[str, str]      # tree net -> tree cell that drives it (the root net has none)
       below: dict[str, list[str]]    # tree net -> tree cells that it feeds
       leaves: dict[str, list[str]]   # tree net -> leaf pins on it
       def nets(self) -> list[str]                 # root first, then top-down
       def leaf_count(self, net: str | None = None) -> int
       def depth(self, net: str | None = None) -> int
       def polarity(self, leaf: str) -> int        # parity of the inverters from the root net
       def parent_net(self, net: str) -> str | None
       def subtree(self, net: str) -> "BufferTree"  # the net with everything below it, net as its root
   def removable(tree: BufferTree, critical: set[str]) -> list[str]
       # tree cells that lie only on paths to non-critical leaves (critical: leaf pins), bottom-up
   @dataclass
   class Price:
       rerouted: int                  # nets whose pins change, new nets included, removed nets not
       cells: int                     # added less removed, companions included
   def cheaper(rebuild: Price, local: Price) -> bool   # strictly cheaper; a tie goes to the local fixes
   def rebuild_reroutes(tree: BufferTree, removed: list[str], new_nets: int) -> int
       # the subtree's net, every net left with changed pins (nets of kept cells that lose loads), new nets
   @dataclass
   class Rebuild:
       subtree: BufferTree
       removed: list[str]             # tree cells removed, bottom-up
       kept: list[str]                # tree cells kept for critical leaves
       leaves: list[str]              # leaf pins planned again, each with its polarity from tree.polarity
       plan: TreePlan
       price: Price
   def choose(tree: BufferTree, violating: list[str], rebuild: Callable[[str], Rebuild | None],
              local: Callable[[list[str]], Price], cap: int, whole_tree: bool) -> Rebuild | None
       # walks up from each violating net one level at a time; rebuild(net) plans that subtree or returns None
       # where the bounds cannot be met; local(nets) prices the local fixes of the violating nets in it; returns
       # the first (smallest) subtree whose rebuild is strictly cheaper, reroutes at most cap nets and is not the
       # root net's subtree unless whole_tree; None means local fixes. rebuild(net) returns None for a subtree whose
       # rebuild would change no pin's net.
   # Sink (model.py) gains period: float | None, the sink's own clock period (ns); criticality.split(sinks, margin_of)
   # takes a float margin or a callable of the sink.

   # forest.py, beyond the above
   def graph_from_json(data: dict) -> tuple[list[GraphCell], dict[str, GraphNet]]   # isonzo::buffer_graph's reply
   def tree_of(trees) -> dict[str, str]                # root net of every tree net
   NO_LOCAL_FIX: Price                                  # the local price where no local alternative plans
   # BufferTree.net_of(leaf), parity(net) from the root, all_leaves(net) below net
   # rebuild_reroutes(..., moved=()) also counts the kept nets that moved leaves leave
   # Rebuild.moved: replanned leaves that the removals leave on a kept net; Rebuild.fixed: loads that stay on
   # the subtree's net (critical, dont_touch and port leaves there, inputs of kept cells); Rebuild.views: the
   # planner's isonzo::net data by net

   # wiremap.py
   class WireMap:
       def __init__(self, cell_um: float, columns: int, rows: int, layers: dict[str, str],
                    usage: dict[str, np.ndarray], capacity: dict[str, np.ndarray], limit: float): ...
           # layers: name -> "H" or "V"; usage and capacity in tracks, [row, column] per layer
       def route_use(self, nets: dict[str, list[tuple[float, float, float, float]]]) -> None
           # the routed segments of each net (x0, y0, x1, y1 um, optionally the layer name as a fifth item),
           # kept so that a destroyed net can be taken off; the usage given to __init__ already holds them
       def check(self, destroyed: list[str], planned: list[tuple[float, float, float, float]]) -> list[tuple[int, int, str]]
           # grid cells (row, column, direction) that the change takes above the limit; empty when it fits;
           # planned may also be a dict of such lists by net name
       def commit(self, destroyed: list[str], planned, key: str) -> None
           # the wires of nets named in a planned dict can be destroyed by a later edit
       def undo(self, key: str) -> None
       def box(self, row: int, column: int) -> Rect
       def ratio(self, row: int, column: int, direction: str) -> float
       def describe(self, row: int, column: int, direction: str) -> str
       def set_use(self, row: int, column: int, direction: str, ratio: float) -> None   # for tests
   def load(path, adjustments: dict[str, float], limit: float) -> WireMap
       # the measurement that congestion.py writes with ISONZO_WIRES set: use per layer, pitches, directions and
       # every net's centre lines
   def estimate_segments(estimate: NetEstimate) -> list[tuple[float, float, float, float]]

   # buffering.py
   def van_ginneken(driver: Sink, driver_model, sinks: list[Sink], candidates, wire, bounds,
                    floor=None, grid=None, prefix="isonzo_1") -> TreePlan
       # maximises the worst required-time slack at the driver under the same bounds
   def repeaters(driver: Sink, driver_model, sink: Sink, route: list[tuple[float, float]], candidates,
                 wire, bounds, floor=None, prefix="isonzo_1") -> TreePlan

   # hold.py
   @dataclass
   class PathPin:
       pin: str                       # a pin on the failing hold path, endpoint last
       setup_room: dict[str, float]   # worst setup slack through the pin, per slow view
       hold_gain_per_cell: float      # fast-corner delay that one delay cell adds here
       setup_cost_per_cell: float     # slow-corner delay that one delay cell adds here
   def choose_point(path: list[PathPin], need: float, margin: float) -> tuple[str, int] | None
       # the pin nearest the endpoint where every setup path through it keeps margin after the added
       # slow-corner delay, and the number of cells that covers need; None is a hold_setup_conflict
