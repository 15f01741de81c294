"""Bit-exact reference of the let_builder opening test and walk."""

from dataclasses import dataclass, field

LANES = 6
MAX_NODES = 1024
# node counts of the two stores: release 1.x and the release 2.0 derivative
CAPACITIES = (1024, 2048)
STACK_PLACES = 65
# younger siblings in flight when a node reaches the decide stage, six cycles after its address
# register, with one child issued a cycle while the result buffer has room
IN_FLIGHT = 6

KIND_NODE = 1
KIND_BUCKET = 2
KIND_END = 3

NO_TREE = 1 << 0
CHILD_ORDER = 1 << 1
CHILD_RANGE = 1 << 2
STACK_FULL = 1 << 3
WALK_BOUND = 1 << 4

FLAG_NAMES = {
    NO_TREE: "no_tree",
    CHILD_ORDER: "child_order",
    CHILD_RANGE: "child_range",
    STACK_FULL: "stack_full",
    WALK_BOUND: "walk_bound",
}

MASK24 = (1 << 24) - 1
MASK34 = (1 << 34) - 1
MASK128 = (1 << 128) - 1


def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def address_bits(nodes=MAX_NODES):
    if nodes not in CAPACITIES:
        raise ValueError(f"node count {nodes} is not one of {', '.join(map(str, CAPACITIES))}")
    return (nodes - 1).bit_length()


# formats

@dataclass(frozen=True)
class Record:
    x: int
    y: int
    z: int
    radius_sq: int
    child_mask: int
    pointer: int
    base_bits: int = 10

    @property
    def leaf(self):
        return self.child_mask == 0

    @property
    def bucket(self):
        return self.pointer

    @property
    def child_base(self):
        return self.pointer & ((1 << self.base_bits) - 1)

    @property
    def child_count(self):
        return bin(self.child_mask).count("1")


def unpack_record(word, nodes=MAX_NODES):
    return Record(
        x=bits(word, 0, 24),
        y=bits(word, 24, 24),
        z=bits(word, 48, 24),
        radius_sq=bits(word, 72, 34),
        child_mask=bits(word, 106, 8),
        pointer=bits(word, 114, 14),
        base_bits=address_bits(nodes),
    )


def pack_record(x, y, z, radius_sq, child_mask, pointer):
    assert 0 <= x <= MASK24 and 0 <= y <= MASK24 and 0 <= z <= MASK24
    assert 0 <= radius_sq <= MASK34
    assert 0 <= child_mask <= 0xFF
    assert 0 <= pointer < 1 << 14
    return x | y << 24 | z << 48 | radius_sq << 72 | child_mask << 106 | pointer << 114


def load_beat(record, payload):
    return (record & MASK128) | (payload & MASK128) << 128


@dataclass(frozen=True)
class Box:
    lo: tuple
    hi: tuple
    tag: int


def pack_pass_beat(box, last, reserved=0):
    word = 0
    for axis in range(3):
        word |= (box.lo[axis] & MASK24) << (24 * axis)
        word |= (box.hi[axis] & MASK24) << (72 + 24 * axis)
    word |= (box.tag & 0xFF) << 144
    word |= (1 if last else 0) << 152
    word |= (reserved & 0x7F) << 153
    return word


def unpack_pass_beat(word):
    lo = tuple(bits(word, 24 * axis, 24) for axis in range(3))
    hi = tuple(bits(word, 72 + 24 * axis, 24) for axis in range(3))
    return Box(lo, hi, bits(word, 144, 8)), bool(bits(word, 152, 1))


def node_flit(tag, address, record_word, payload, nodes=MAX_NODES):
    field = address & ((1 << address_bits(nodes)) - 1)
    return KIND_NODE | (tag & 0xFF) << 2 | field << 10 | bits(record_word, 0, 72) << 32 | (payload & MASK128) << 128


def bucket_flit(tag, address, bucket, nodes=MAX_NODES):
    field = address & ((1 << address_bits(nodes)) - 1)
    return KIND_BUCKET | (tag & 0xFF) << 2 | field << 10 | (bucket & 0x3FFF) << 32


def end_flit(tag, flags):
    return KIND_END | (tag & 0xFF) << 2 | (flags & 0x1F) << 32


def describe_flit(flit, nodes=MAX_NODES):
    kind = bits(flit, 0, 2)
    tag = bits(flit, 2, 8)
    address = bits(flit, 10, address_bits(nodes))
    if kind == KIND_NODE:
        return f"node tag {tag:#04x} address {address} payload {bits(flit, 128, 128):032x}"
    if kind == KIND_BUCKET:
        return f"bucket tag {tag:#04x} address {address} bucket {bits(flit, 32, 14):#06x}"
    if kind == KIND_END:
        names = [name for flag, name in FLAG_NAMES.items() if bits(flit, 32, 5) & flag]
        return f"end tag {tag:#04x} flags {','.join(names) or 'none'}"
    return f"bad kind {kind}"


# opening test

def axis_distance(centre, lo, hi):
    if centre < lo:
        return lo - centre
    if centre > hi:
        return centre - hi
    return 0


def distance_sum(record, box):
    total = 0
    for axis, centre in enumerate((record.x, record.y, record.z)):
        rounded = axis_distance(centre, box.lo[axis], box.hi[axis]) >> 8
        total += rounded * rounded
    return total


def opened(record, box):
    return distance_sum(record, box) < record.radius_sq


# walk

@dataclass
class Group:
    address: int
    left: int
    mask: int


@dataclass
class WalkResult:
    streams: list
    flags: int = 0
    descents: int = 0
    tested: int = 0
    issued: int = 0
    order: list = field(default_factory=list)
    doubts: list = field(default_factory=list)


def lanes_of(mask):
    return [lane for lane in range(LANES) if mask >> lane & 1]


def walk(records, payloads, boxes, nodes=MAX_NODES):
    """One pass over a loaded tree.

    records and payloads are lists of 128-bit words at addresses 0 upwards (an
    empty list means no tree is loaded). boxes has one Box for each lane of the
    pass, lane 0 first. nodes is the capacity of the store (1,024 or 2,048), which
    sets the width of child bases and of the flits' node addresses. Returns the
    streams of LANES lanes, lanes without a box having none.

    tested counts node results at the decide stage. issued counts the addresses issued to the
    lanes (NODES_TESTED) when the result buffer always has room: each result handled, and the
    younger siblings in flight behind a descent point or a failing node, which are squashed.

    doubts lists the places where the specification leaves the outcome open: more
    than one check failing at one descent, or items of other lanes at a descent
    point whose check fails. Cases used by the bench have none.
    """
    assert 1 <= len(boxes) <= LANES
    assert len(records) == len(payloads) <= nodes
    result = WalkResult(streams=[[] for _ in range(LANES)])
    pass_mask = (1 << len(boxes)) - 1
    count = len(records)

    def commit(lane, flit):
        result.streams[lane].append(flit)
        result.order.append((lane, flit))

    if count == 0:
        result.flags = NO_TREE
    else:
        decoded = [unpack_record(word, nodes) for word in records]
        current = Group(0, 1, pass_mask)
        stack = []
        while True:
            if current.left == 0:
                if not stack:
                    break
                current = stack.pop()
                continue

            address = current.address
            record = decoded[address]
            result.tested += 1
            result.issued += 1
            items = []
            descend = 0
            for lane in lanes_of(current.mask):
                box = boxes[lane]
                if not opened(record, box):
                    items.append((lane, node_flit(box.tag, address, records[address], payloads[address], nodes)))
                elif record.leaf:
                    items.append((lane, bucket_flit(box.tag, address, record.bucket, nodes)))
                else:
                    descend |= 1 << lane

            if not descend:
                for lane, flit in items:
                    commit(lane, flit)
                current = Group(address + 1, current.left - 1, current.mask)
                continue

            push = current.left > 1
            failed = 0
            if record.child_base <= address:
                failed |= CHILD_ORDER
            if record.child_base + record.child_count - 1 >= count:
                failed |= CHILD_RANGE
            if push and len(stack) >= STACK_PLACES:
                failed |= STACK_FULL
            # the descent out of the root group counts like any other
            if result.descents + 1 > count:
                failed |= WALK_BOUND
            result.issued += min(current.left - 1, IN_FLIGHT)
            if failed:
                if bin(failed).count("1") > 1:
                    result.doubts.append(f"address {address}: several checks fail at once ({failed:#x})")
                if items:
                    result.doubts.append(f"address {address}: lanes {[lane for lane, _ in items]} have items at a failing descent point")
                result.flags = failed
                break

            for lane, flit in items:
                commit(lane, flit)
            result.descents += 1
            if push:
                stack.append(Group(address + 1, current.left - 1, current.mask))
            current = Group(record.child_base, record.child_count, descend)

    for lane in lanes_of(pass_mask):
        commit(lane, end_flit(boxes[lane].tag, result.flags))
    return result


def walk_beats(tree_beats, pass_beats, nodes=MAX_NODES):
    """walk() on node-load beats and pass beats as the ports carry them."""
    tree_beats = tree_beats[:nodes]
    records = [beat & MASK128 for beat in tree_beats]
    payloads = [beat >> 128 & MASK128 for beat in tree_beats]
    boxes = []
    for beat in pass_beats:
        box, last = unpack_pass_beat(beat)
        boxes.append(box)
        if last or len(boxes) == LANES:
            break
    return walk(records, payloads, boxes, nodes)


# status registers under CONTROL.clear

RELEASES = ("1.0", "1.1")
CREDIT_OVERFLOW = 1 << 5
COUNTERS = ("passes", "nodes_tested", "flits_sent", "issue_stalls")
MASK32 = (1 << 32) - 1


class Status:
    """ERRORS and the four counters of the core, one core clock edge at a time.

    edge() takes the inputs as they stand in the cycle that the edge ends. control_clear is
    CONTROL.clear at the input of the two-flop synchronizer, which takes no reset. reset is the
    core reset as the status logic sees it.
    """

    def __init__(self, release="1.1"):
        if release not in RELEASES:
            raise ValueError(f"release {release!r} is not one of {', '.join(RELEASES)}")
        self.release = release
        self.sync = [0, 0]
        self.clear = 0
        self.errors = 0
        self.counters = dict.fromkeys(COUNTERS, 0)
        self.delayed = (False, False, False)

    def registers(self):
        """ERRORS and the counters as a status snapshot taken in the current cycle holds them."""
        return {"errors": self.errors, **self.counters}

    def edge(self, control_clear=0, walker_idle=True, pass_end=False, pass_flags=0, credit_overflow=False,
             tested=False, stalled=False, flit_sent=False, reset=False):
        seen = self.sync[1]
        self.sync = [control_clear & 1, self.sync[0]]
        if reset:
            self.clear = 0
            self.errors = 0
            self.counters = dict.fromkeys(COUNTERS, 0)
            self.delayed = (False, False, False)
            return

        # pass ends, tests and stalls are registered before they count, flits are not
        pass_end_q, tested_q, stalled_q = self.delayed
        self.delayed = (pass_end, tested, stalled)
        if self.clear:
            self.counters = dict.fromkeys(COUNTERS, 0)
        else:
            for name, event in zip(COUNTERS, (pass_end_q, tested_q, flit_sent, stalled_q)):
                self.counters[name] = (self.counters[name] + int(event)) & MASK32

        flags = (pass_flags & 0x1F if pass_end else 0) | (CREDIT_OVERFLOW if credit_overflow else 0)
        if self.clear and self.release != "1.0":
            self.errors = 0
        else:
            self.errors |= flags

        if walker_idle:
            self.clear = seen


# register map by release

MAP_RELEASES = ("1.0", "1.1", "1.2", "1.3", "1.4", "1.5")
# the 2,048-node derivative, whose map is release 1.5's with its own REVISION and a wider STATUS count
DERIVATIVE_RELEASES = ("2.0",)
ID_VALUE = 0x4C4554 << 8 | LANES
# let_builder specification, section Release 1.5
REVISION_VALUE = 0x0105
# let_builder specification, section Release 2.0
REVISION_2K_VALUE = 0x0200
WORDS = 1024


@dataclass(frozen=True)
class Register:
    offset: int
    name: str
    writable: bool
    value: int | None = None
    first: str = "1.0"


# value None: read from the bank's state
REGISTERS = (
    Register(0x000, "ID", False, ID_VALUE),
    Register(0x004, "CONTROL", True),
    Register(0x008, "STATUS", False),
    Register(0x00C, "ERRORS", False),
    Register(0x010, "PASSES", False),
    Register(0x014, "NODES_TESTED", False),
    Register(0x018, "FLITS_SENT", False),
    Register(0x01C, "ISSUE_STALLS", False),
    Register(0x020, "REVISION", False, REVISION_VALUE, first="1.5"),
)


def check_release(release):
    known = MAP_RELEASES + DERIVATIVE_RELEASES
    if release not in known:
        raise ValueError(f"release {release!r} is not one of {', '.join(known)}")
    return (MAP_RELEASES + DERIVATIVE_RELEASES).index(release)


def capacity(release):
    """Nodes that the store of a release holds."""
    check_release(release)
    return 2048 if release in DERIVATIVE_RELEASES else MAX_NODES


def register_map(release):
    """The registers of a release by offset."""
    rank = check_release(release)
    order = MAP_RELEASES + DERIVATIVE_RELEASES
    return {register.offset: register for register in REGISTERS if order.index(register.first) <= rank}


def revision(release):
    """REVISION of a release, zero before 1.5. Bits 15:8 give the capacity in units of 1,024 nodes."""
    register = register_map(release).get(0x020)
    if register is None:
        return 0
    return REVISION_2K_VALUE if release in DERIVATIVE_RELEASES else register.value


def status_word(release, busy=False, loaded=False, loading=False, in_reset=False, count=0):
    """STATUS as the bank returns it: the loaded node count sits in 26:16 in release 1.x and in 27:16
    from release 2.0, wide enough for the release's capacity."""
    if not 0 <= count <= capacity(release):
        raise ValueError(f"node count {count} is beyond release {release}'s {capacity(release)} nodes")
    width = address_bits(capacity(release)) + 1
    return int(busy) | int(loaded) << 1 | int(loading) << 2 | int(in_reset) << 3 | (count & ((1 << width) - 1)) << 16


def read_register(release, address, state=None):
    """The word that a read at byte address returns. state holds CONTROL and the status copies by
    name, missing ones reading zero. A read returns the whole word, and unlisted words read zero."""
    if not 0 <= address < 4 * WORDS:
        raise ValueError(f"address {address:#x} is outside the bank")
    register = register_map(release).get(address & ~3)
    if register is None:
        return 0
    if register.name == "REVISION":
        return revision(release)
    if register.value is not None:
        return register.value
    return (state or {}).get(register.name, 0) & MASK32
