#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# sge_cycles.py  Cycle model of the tile-product engine
# -----------------------------------------------------------------------------

# Modelled
#   scheduler                in-order issue, LOAD and PRODUCT interlocks
#   loader                   one word a cycle, per-bank write queues, reads win
#   transpose unit           bitmap reads, metadata writes, free flags
#   operand supply           window reads, per-bank gathers, metadata reads
#   intersection and lanes   shared P window, column registers, two contexts
#   result order             products leave in descriptor order
#
# Left out
#   packer back-pressure     beats queue without limit (see --details)
#   lane pipeline            a beat is ready RESULT_DELAY after its last issue
#   descriptor queue         the source keeps it full, one issue a cycle
#   framing errors, resets, ring and configuration
#
# Assumed where the architecture is silent
#   transposed gathers       two metadata reads each, read two gathers ahead
#   direct rows              row bases from the bitmap read in the prologue
#   empty rows and columns   no bank read, usable the next cycle
#   transpose unit           one product at a time
#   LOAD interlock           released once the product's last P row and last
#                            Q column are in, as for the free flag

import argparse
import random
import sys

try:
    from model.sge_model import TILE_SIZE, popcount, random_tile, tile_beat_count
except ImportError:
    from sge_model import TILE_SIZE, popcount, random_tile, tile_beat_count

BANKS              = 4
VALUES_PER_GRANULE = 4
READ_LATENCY       = 3

# Data is used five cycles after its read is granted: the grant cycle, three
# register edges to the gather register, then the window or column register.
USABLE_AFTER_READ  = READ_LATENCY + 2

METADATA_WORDS     = 22
METADATA_READS     = 2
METADATA_TO_BANK   = 2
METADATA_AHEAD     = 2
BUILD_LATENCY      = 1
WRITE_BUFFER_WORDS = 4
RESULT_DELAY       = 6
COLUMN_BUFFERS     = 2
RESULT_BEATS       = 32
WARM_UP_PRODUCTS   = 4
NEVER              = 1 << 60


# -----------------------------------------------------------------------------
# Operand supply costs
# -----------------------------------------------------------------------------

def row_bitmap(bitmap, row):
    return bitmap >> (TILE_SIZE * row) & 0xFFFF


def column_bitmap(bitmap, column):
    result = 0
    for row in range(TILE_SIZE):
        result |= (bitmap >> (TILE_SIZE * row + column) & 1) << row
    return result


def direct_reads(bitmap, row):
    # one window read covers four granules from floor(base/4), so 16 values
    base = popcount(bitmap & ((1 << (TILE_SIZE * row)) - 1))
    count = popcount(row_bitmap(bitmap, row))
    if count == 0:
        reads = 0
    elif base + count - 1 <= VALUES_PER_GRANULE * (base // VALUES_PER_GRANULE) + 15:
        reads = 1
    else:
        reads = 2
    return (reads,) * BANKS


def gather_reads(bitmap, column):
    # value v sits in word 1 + v/16, bank (v mod 16)/4
    words = [set() for _ in range(BANKS)]
    for row in range(TILE_SIZE):
        position = TILE_SIZE * row + column
        if bitmap >> position & 1:
            value = popcount(bitmap & ((1 << position) - 1))
            words[(value % 16) // VALUES_PER_GRANULE].add(1 + value // 16)
    return tuple(len(bank_words) for bank_words in words)


class ProductWork:
    def __init__(self, pass_name, a, b):
        self.pass_name = pass_name
        self.a_beats = tile_beat_count(a.bitmap)
        self.b_beats = tile_beat_count(b.bitmap)

        # P rows
        if pass_name == "WGRAD":
            self.p_rows = [column_bitmap(a.bitmap, index) for index in range(TILE_SIZE)]
            self.p_reads = [gather_reads(a.bitmap, index) for index in range(TILE_SIZE)]
            self.p_transposed = True
        else:
            self.p_rows = [row_bitmap(a.bitmap, index) for index in range(TILE_SIZE)]
            self.p_reads = [direct_reads(a.bitmap, index) for index in range(TILE_SIZE)]
            self.p_transposed = False

        # Q columns
        if pass_name == "IGRAD":
            self.q_columns = [row_bitmap(b.bitmap, index) for index in range(TILE_SIZE)]
            self.q_reads = [direct_reads(b.bitmap, index) for index in range(TILE_SIZE)]
            self.q_transposed = False
        else:
            self.q_columns = [column_bitmap(b.bitmap, index) for index in range(TILE_SIZE)]
            self.q_reads = [gather_reads(b.bitmap, index) for index in range(TILE_SIZE)]
            self.q_transposed = True

        self.metadata_words = METADATA_WORDS * (self.p_transposed + self.q_transposed)
        self.slots = [[max(1, popcount(self.p_rows[row] & self.q_columns[column]))
                       for column in range(TILE_SIZE)] for row in range(TILE_SIZE)]
        self.matches = sum(popcount(self.p_rows[row] & self.q_columns[column])
                           for row in range(TILE_SIZE) for column in range(TILE_SIZE))


# -----------------------------------------------------------------------------
# Operand buffer banks
# -----------------------------------------------------------------------------

class Banks:
    def __init__(self):
        self.reserved = [-1] * BANKS

    def free(self, bank, cycle):
        return self.reserved[bank] < cycle

    def all_free(self, cycle):
        return all(last < cycle for last in self.reserved)

    def reserve(self, bank, cycle, count):
        if self.reserved[bank] >= cycle:
            raise RuntimeError("bank reserved twice")
        self.reserved[bank] = cycle + count - 1


# -----------------------------------------------------------------------------
# Fetch engines
# -----------------------------------------------------------------------------

class Fetch:
    def __init__(self, product, reads, transposed, target):
        self.product = product
        self.reads = reads
        self.cycles = max(reads)
        self.transposed = transposed
        self.target = target


# Transposed gathers read their metadata from the product's macro first. The
# macro has one read port, shared by the P and Q engines in WGRAD.
class FetchEngine:
    def __init__(self, model, banks, requests, has_space, started):
        self.model = model
        self.banks = banks
        self.requests = requests
        self.has_space = has_space
        self.started = started
        self.next_index = 0
        self.metadata_index = 0
        self.metadata_reads = 0
        self.metadata_done = [-NEVER] * len(requests)
        self.busy_until = -1
        self.busy_cycles = 0

    def read_metadata(self, cycle):
        while self.metadata_index < min(len(self.requests), self.next_index + METADATA_AHEAD):
            request = self.requests[self.metadata_index]
            if not request.transposed:
                self.metadata_index += 1
                continue
            macro = request.product % 2
            if self.model.product_ready[request.product] > cycle or self.model.macro_read[macro] == cycle:
                return
            self.model.macro_read[macro] = cycle
            self.metadata_reads += 1
            if self.metadata_reads == METADATA_READS:
                self.metadata_done[self.metadata_index] = cycle
                self.metadata_index += 1
                self.metadata_reads = 0
            return

    def step(self, cycle):
        self.read_metadata(cycle)
        if self.next_index >= self.metadata_index or self.busy_until >= cycle:
            return
        request = self.requests[self.next_index]
        if self.model.product_ready[request.product] > cycle:
            return
        if cycle < self.metadata_done[self.next_index] + METADATA_TO_BANK:
            return
        if not self.has_space(request, cycle):
            return

        # bank reads
        for bank, count in enumerate(request.reads):
            if count:
                self.banks.reserve(bank, cycle, count)
        if request.cycles:
            self.busy_until = cycle + request.cycles - 1
            ready = self.busy_until + USABLE_AFTER_READ
        else:
            self.busy_until = cycle
            ready = cycle + 1
        self.busy_cycles += request.cycles
        self.next_index += 1
        self.started(request, ready)


# -----------------------------------------------------------------------------
# Lanes
# -----------------------------------------------------------------------------

class Context:
    def __init__(self):
        self.remaining = 0
        self.column_index = 0
        self.row = 0
        self.entry = 0


class Lane:
    def __init__(self, columns):
        self.columns = columns
        self.column_ready = [NEVER] * len(columns)
        self.column_pending = [TILE_SIZE] * len(columns)
        self.columns_held = 0
        self.columns_fetched = 0
        self.next_column = 0
        self.next_row = 0
        self.contexts = (Context(), Context())


# -----------------------------------------------------------------------------
# Engine model
# -----------------------------------------------------------------------------

class CycleModel:
    def __init__(self, works, lanes, window_rows):
        self.works = works
        self.lane_count = lanes
        self.window_rows = window_rows
        self.whole_products = window_rows >= TILE_SIZE
        self.groups = (TILE_SIZE + lanes - 1) // lanes
        count = len(works)

        # product state
        self.product_issue = [NEVER] * count
        self.product_ready = [NEVER] * count
        self.read_done = [NEVER] * count
        self.last_beat = [NEVER] * count
        self.macro_read = [-1, -1]

        # window
        rows_per_product = TILE_SIZE if self.whole_products else self.groups * TILE_SIZE
        self.rows_per_product = rows_per_product
        self.entry_ready = [NEVER] * (count * rows_per_product)
        self.entry_pending = [self.entry_users(index % rows_per_product)
                              for index in range(count * rows_per_product)]
        self.window_used = 0
        self.p_last_ready = [NEVER] * count
        self.q_last_ready = [NEVER] * count
        self.q_columns_built = [0] * count

        # lanes
        self.lanes = []
        for lane in range(lanes):
            columns = [(product, group, group * lanes + lane)
                       for product in range(count) for group in range(self.groups)
                       if group * lanes + lane < TILE_SIZE]
            self.lanes.append(Lane(columns))

        # buffers and engines
        self.buffer_a = Banks()
        self.buffer_b = Banks()
        self.p_engine = FetchEngine(self, self.buffer_a, self.p_requests(), self.window_space, self.p_started)
        self.q_engine = FetchEngine(self, self.buffer_b, self.q_requests(), self.column_space, self.q_started)

        # transpose unit
        self.prologue_product = 0
        self.bitmap_read = [NEVER, NEVER]
        self.metadata_written = 0

        # loader and scheduler
        self.descriptors = [(kind, product) for product in range(count) for kind in ("load_a", "load_b", "product")]
        self.descriptor_index = 0
        self.load_issue = {}
        self.load_complete = {}
        self.load_slices = {}
        self.loading = None
        self.write_queues = {"a": [[] for _ in range(BANKS)], "b": [[] for _ in range(BANKS)]}

        # result path
        self.beat_rows = [[0] * RESULT_BEATS for _ in range(count)]
        self.beat_ready = [[0] * RESULT_BEATS for _ in range(count)]
        self.waiting_beats = [[] for _ in range(count)]
        self.output_product = 0
        self.output_count = 0
        self.backlog = 0
        self.largest_backlog = 0
        self.issued = 0

    # -------------------------------------------------------------------------
    # Window entries
    # -------------------------------------------------------------------------

    def entry_users(self, offset):
        if self.whole_products:
            return TILE_SIZE
        group = offset // TILE_SIZE
        return min(self.lane_count, TILE_SIZE - group * self.lane_count)

    def entry_index(self, product, group, row):
        if self.whole_products:
            return product * TILE_SIZE + row
        return (product * self.groups + group) * TILE_SIZE + row

    def p_requests(self):
        requests = []
        for product, work in enumerate(self.works):
            for offset in range(self.rows_per_product):
                row = offset % TILE_SIZE
                requests.append(Fetch(product, work.p_reads[row], work.p_transposed,
                                      product * self.rows_per_product + offset))
        return requests

    def q_requests(self):
        requests = []
        for product, work in enumerate(self.works):
            for group in range(self.groups):
                for lane in range(self.lane_count):
                    column = group * self.lane_count + lane
                    if column < TILE_SIZE:
                        requests.append(Fetch(product, work.q_reads[column], work.q_transposed, lane))
        return requests

    def window_space(self, request, cycle):
        return self.window_used < self.window_rows

    def p_started(self, request, ready):
        self.window_used += 1
        self.entry_ready[request.target] = ready
        if request.target % self.rows_per_product == self.rows_per_product - 1:
            self.p_last_ready[request.product] = ready
            self.note_read_done(request.product)

    def column_space(self, request, cycle):
        return self.lanes[request.target].columns_held < COLUMN_BUFFERS

    def q_started(self, request, ready):
        lane = self.lanes[request.target]
        lane.column_ready[lane.columns_fetched] = ready
        lane.columns_fetched += 1
        lane.columns_held += 1
        product = request.product
        self.q_columns_built[product] += 1
        if self.q_columns_built[product] == TILE_SIZE:
            self.q_last_ready[product] = ready
            self.note_read_done(product)

    def note_read_done(self, product):
        if self.p_last_ready[product] < NEVER and self.q_last_ready[product] < NEVER:
            self.read_done[product] = max(self.p_last_ready[product], self.q_last_ready[product])

    # -------------------------------------------------------------------------
    # Transpose unit
    # -------------------------------------------------------------------------

    def step_prologue(self, cycle):
        product = self.prologue_product
        if product >= len(self.works) or self.product_issue[product] >= cycle:
            return
        work = self.works[product]

        # bitmap words
        for index, banks in enumerate((self.buffer_a, self.buffer_b)):
            if self.bitmap_read[index] == NEVER and banks.all_free(cycle):
                for bank in range(BANKS):
                    banks.reserve(bank, cycle, 1)
                self.bitmap_read[index] = cycle
        if NEVER in self.bitmap_read:
            return
        built = max(self.bitmap_read) + READ_LATENCY + 1 + BUILD_LATENCY
        if cycle < built:
            return

        # free flag of the macro and bitmap registers
        if product >= 2 and self.read_done[product - 2] >= cycle:
            return

        # metadata words
        if self.metadata_written < work.metadata_words:
            self.metadata_written += 1
            return
        self.product_ready[product] = cycle
        self.prologue_product += 1
        self.bitmap_read = [NEVER, NEVER]
        self.metadata_written = 0

    # -------------------------------------------------------------------------
    # Loader and scheduler
    # -------------------------------------------------------------------------

    def step_loader(self, cycle):
        # bank writes
        for name, banks in (("a", self.buffer_a), ("b", self.buffer_b)):
            for bank, queue in enumerate(self.write_queues[name]):
                if queue and banks.free(bank, cycle):
                    banks.reserve(bank, cycle, 1)
                    load = queue.pop(0)
                    self.load_slices[load] -= 1
                    if self.load_slices[load] == 0:
                        self.load_complete[load] = cycle

        # tile beats
        if self.loading is None:
            return
        load, name, remaining = self.loading
        queues = self.write_queues[name]
        if any(len(queue) >= WRITE_BUFFER_WORDS for queue in queues):
            return
        for queue in queues:
            queue.append(load)
        self.loading = (load, name, remaining - 1) if remaining > 1 else None

    def step_scheduler(self, cycle):
        if self.descriptor_index >= len(self.descriptors):
            return
        kind, product = self.descriptors[self.descriptor_index]
        if kind == "product":
            loads = ((product, "a"), (product, "b"))
            if any(self.load_complete.get(load, NEVER) >= cycle for load in loads):
                return
            self.product_issue[product] = cycle
        else:
            # the slot was read by the product two places earlier
            if self.loading is not None:
                return
            if product >= 2 and self.read_done[product - 2] >= cycle:
                return
            name = kind[-1]
            work = self.works[product]
            beats = work.a_beats if name == "a" else work.b_beats
            self.loading = ((product, name), name, beats)
            self.load_issue[(product, name)] = cycle
            self.load_slices[(product, name)] = beats * BANKS
        self.descriptor_index += 1

    # -------------------------------------------------------------------------
    # Lanes and results
    # -------------------------------------------------------------------------

    def step_lanes(self, cycle):
        turn = cycle & 1
        for lane in self.lanes:
            context = lane.contexts[turn]
            if context.remaining == 0 and not self.take_row(lane, context, cycle):
                continue
            context.remaining -= 1
            self.issued += 1
            if context.remaining == 0:
                self.finish_output(lane, context, cycle)

    def take_row(self, lane, context, cycle):
        index = lane.next_column
        if index >= len(lane.columns) or lane.column_ready[index] > cycle:
            return False
        product, group, column = lane.columns[index]
        entry = self.entry_index(product, group, lane.next_row)
        if self.entry_ready[entry] > cycle:
            return False
        context.remaining = self.works[product].slots[lane.next_row][column]
        context.column_index = index
        context.row = lane.next_row
        context.entry = entry
        lane.next_row += 1
        if lane.next_row == TILE_SIZE:
            lane.next_row = 0
            lane.next_column += 1
        return True

    def finish_output(self, lane, context, cycle):
        # window row and column register
        self.entry_pending[context.entry] -= 1
        if self.entry_pending[context.entry] == 0:
            self.window_used -= 1
        lane.column_pending[context.column_index] -= 1
        if lane.column_pending[context.column_index] == 0:
            lane.columns_held -= 1

        # half-column beat
        product, _, column = lane.columns[context.column_index]
        beat = 2 * column + context.row // 8
        self.beat_rows[product][beat] += 1
        self.beat_ready[product][beat] = max(self.beat_ready[product][beat], cycle + RESULT_DELAY)
        if self.beat_rows[product][beat] == 8:
            self.waiting_beats[product].append(self.beat_ready[product][beat])
            self.backlog += 1

    def step_output(self, cycle):
        self.largest_backlog = max(self.largest_backlog, self.backlog)
        if self.output_product >= len(self.works):
            return
        waiting = self.waiting_beats[self.output_product]
        if not waiting or min(waiting) > cycle:
            return
        waiting.remove(min(waiting))
        self.backlog -= 1
        self.output_count += 1
        if self.output_count == RESULT_BEATS:
            self.last_beat[self.output_product] = cycle
            self.output_product += 1
            self.output_count = 0

    # -------------------------------------------------------------------------
    # Run
    # -------------------------------------------------------------------------

    def run(self):
        limit = 2000 * len(self.works) + 10000
        cycle = 0
        while self.output_product < len(self.works):
            self.p_engine.step(cycle)
            self.q_engine.step(cycle)
            self.step_prologue(cycle)
            self.step_loader(cycle)
            self.step_scheduler(cycle)
            self.step_lanes(cycle)
            self.step_output(cycle)
            cycle += 1
            if cycle > limit:
                raise RuntimeError(f"no progress: product {self.output_product} unfinished at cycle {cycle}")
        return self.last_beat


# -----------------------------------------------------------------------------
# Sustained workload
# -----------------------------------------------------------------------------

def workload_tiles(products, seed, density=0.5):
    generator = random.Random(seed)
    return [(random_tile(generator, density), random_tile(generator, density)) for _ in range(products)]


def average_interval(last_beats):
    if len(last_beats) <= WARM_UP_PRODUCTS:
        raise ValueError("the workload needs more products than the warm-up")
    first = WARM_UP_PRODUCTS - 1
    return (last_beats[-1] - last_beats[first]) / (len(last_beats) - 1 - first)


def run_workload(pass_name, lanes, window_rows, tiles):
    works = [ProductWork(pass_name, a, b) for a, b in tiles]
    model = CycleModel(works, lanes, window_rows)
    last_beats = model.run()
    return average_interval(last_beats), model


def argument_parser():
    parser = argparse.ArgumentParser(
        prog="python3 -m model.sge_cycles",
        description="Cycles per product of the sustained workload: back-to-back products of "
                    "random 50%% tiles in two alternating 17-word slots per buffer, streams never "
                    "stalled. The figure is the average interval between consecutive products' "
                    "last result beats after the first %d." % WARM_UP_PRODUCTS)
    parser.add_argument("--lanes", type=int, nargs="+", choices=(4, 5, 6), default=[4, 5, 6])
    parser.add_argument("--window", type=int, nargs="+", choices=(4, 8, 16), default=[8],
                        help="P window rows; 16 holds every row of a product, fetched once")
    parser.add_argument("--products", type=int, nargs="+", default=[48, 64])
    parser.add_argument("--passes", nargs="+", choices=("FWD", "IGRAD", "WGRAD"),
                        default=["FWD", "IGRAD", "WGRAD"])
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--details", action="store_true", help="add supply and backlog figures")
    return parser


def main(argv=None):
    arguments = argument_parser().parse_args(argv)
    for products in arguments.products:
        tiles = workload_tiles(products, arguments.seed)
        for window_rows in arguments.window:
            for lanes in arguments.lanes:
                largest = 0.0
                for pass_name in arguments.passes:
                    figure, model = run_workload(pass_name, lanes, window_rows, tiles)
                    largest = max(largest, figure)
                    line = f"{pass_name} lanes={lanes} cycles={figure:.1f} window={window_rows} products={products}"
                    if arguments.details:
                        matched = sum(work.matches for work in model.works) / products
                        line += (f" matches={matched:.0f} p_busy={model.p_engine.busy_cycles / products:.0f}"
                                 f" q_busy={model.q_engine.busy_cycles / products:.0f}"
                                 f" backlog={model.largest_backlog}")
                    print(line)
                print(f"largest lanes={lanes} cycles={largest:.1f} window={window_rows} products={products}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
