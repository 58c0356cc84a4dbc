from dataclasses import dataclass

SESSION_ENTRIES = 1 << 14
ADJACENCY_ENTRIES = 1 << 11
ENCAP_ENTRIES = 1 << 11
MAX_LEVELS = 4

TABLE_SESSION = 0
TABLE_ADJACENCY = 1
TABLE_ENCAP = 2
TABLE_FENCE = 3

TYPE_INVALID = 0
TYPE_NEXT_HOP = 1
TYPE_ECMP = 2
TYPE_LAG = 3

STATUS_OK = 0
STATUS_INVALID_SESSION = 1
STATUS_INVALID_ENTRY = 2
STATUS_TOO_DEEP = 3

RESP_OKAY = 0
RESP_SLVERR = 2

ADDR_DATA = (0x000, 0x004, 0x008, 0x00C)
ADDR_COMMAND = 0x010
ADDR_STATUS = 0x014
ADDR_SRC_MAC_LO = 0x018
ADDR_SRC_MAC_HI = 0x01C
ADDR_INFO = 0x020

# staging words written for one command of each table
DATA_WORDS = {TABLE_SESSION: 2, TABLE_ADJACENCY: 2, TABLE_ENCAP: 4, TABLE_FENCE: 0}

TPID_QINQ = 0x88A8
TPID_VLAN = 0x8100


def mask(bits):
    return (1 << bits) - 1


def field(value, high, low):
    return (value >> low) & mask(high - low + 1)


def rotl16(value, amount):
    amount %= 16
    value &= 0xFFFF
    return ((value << amount) | (value >> (16 - amount))) & 0xFFFF


def member(flow_hash, level, count):
    return (rotl16(flow_hash, 5 * (level - 1)) * count) >> 16


# record builders

def session_record(valid, shaper_queue, encap_pointer, next_hop_pointer):
    return ((int(valid) << 38) | ((shaper_queue & 0xFFFF) << 22)
            | ((encap_pointer & 0x7FF) << 11) | (next_hop_pointer & 0x7FF))


def next_hop_entry(egress_port, outer_present=False, outer_qinq=False, pcp=0, vid=0, filler=0):
    return ((TYPE_NEXT_HOP << 62) | (int(outer_present) << 61) | (int(outer_qinq) << 60)
            | ((pcp & 7) << 57) | ((vid & 0xFFF) << 45) | ((egress_port & 0xFF) << 37)
            | (filler & mask(37)))


def group_entry(kind, count, base, filler=0):
    return ((kind << 62) | ((count & 0x3F) << 56) | ((filler & mask(45)) << 11) | (base & 0x7FF))


def invalid_entry(filler=0):
    return filler & mask(62)


def encap_record(destination_mac, tag_count=0, tag0_tci=0, tag1_tci=0, tag0_qinq=False,
                 tag1_qinq=False, pppoe=False, pppoe_session=0, ppp_protocol=0x0021, filler=0):
    return (((destination_mac & mask(48)) << 80) | ((tag0_tci & 0xFFFF) << 64)
            | ((tag1_tci & 0xFFFF) << 48) | ((pppoe_session & 0xFFFF) << 32)
            | ((ppp_protocol & 0xFFFF) << 16) | ((tag_count & 3) << 14) | (int(pppoe) << 13)
            | (int(tag0_qinq) << 12) | (int(tag1_qinq) << 11) | (filler & mask(11)))


def request_word(session_index, flow_hash, tag=0):
    return ((tag & mask(18)) << 30) | ((flow_hash & 0xFFFF) << 14) | (session_index & 0x3FFF)


def command_word(table, index):
    return (1 << 31) | ((table & 3) << 28) | (index & 0x3FFF)


@dataclass
class Walk:
    status: int
    levels: int
    index: int
    entry: int


class Tables:
    def __init__(self):
        self.session = [0] * SESSION_ENTRIES
        self.adjacency = [0] * ADJACENCY_ENTRIES
        self.encap = [0] * ENCAP_ENTRIES
        self.src_mac = 0

    def copy(self):
        other = Tables()
        other.session = list(self.session)
        other.adjacency = list(self.adjacency)
        other.encap = list(self.encap)
        other.src_mac = self.src_mac
        return other

    def apply(self, table, index, data):
        if table == TABLE_SESSION:
            self.session[index & 0x3FFF] = data & mask(39)
        elif table == TABLE_ADJACENCY:
            self.adjacency[index & 0x7FF] = data & mask(64)
        elif table == TABLE_ENCAP:
            self.encap[index & 0x7FF] = data & mask(128)

    def walk(self, session_index, flow_hash):
        record = self.session[session_index & 0x3FFF]
        if not field(record, 38, 38):
            return Walk(STATUS_INVALID_SESSION, 0, 0, 0)
        index = record & 0x7FF
        for level in range(1, MAX_LEVELS + 1):
            entry = self.adjacency[index]
            kind = field(entry, 63, 62)
            if kind == TYPE_NEXT_HOP:
                return Walk(STATUS_OK, level, index, entry)
            count = field(entry, 61, 56)
            if kind == TYPE_INVALID or count == 0:
                return Walk(STATUS_INVALID_ENTRY, level, index, entry)
            if level == MAX_LEVELS:
                return Walk(STATUS_TOO_DEEP, level, index, entry)
            base = entry & 0x7FF
            index = (base + member(flow_hash, level, count)) & 0x7FF
        raise AssertionError("walk ended without a result")

    def prefix(self, record, entry):
        encap = self.encap[field(record, 21, 11)]
        prefix = list(field(encap, 127, 80).to_bytes(6, "big"))
        prefix += list(self.src_mac.to_bytes(6, "big"))

        tag_count = min(field(encap, 15, 14), 2)
        record_tags = [(field(encap, 12, 12), field(encap, 79, 64)),
                       (field(encap, 11, 11), field(encap, 63, 48))]
        if field(entry, 61, 61):
            outer_tci = (field(entry, 59, 57) << 13) | field(entry, 56, 45)
            tags = [(field(entry, 60, 60), outer_tci)]
            if tag_count == 2:
                tags.append(record_tags[1])
            elif tag_count == 1:
                tags.append(record_tags[0])
        else:
            tags = record_tags[:tag_count]
        for qinq, tci in tags:
            tpid = TPID_QINQ if qinq else TPID_VLAN
            prefix += list(tpid.to_bytes(2, "big")) + list(tci.to_bytes(2, "big"))

        if field(encap, 13, 13):
            prefix += [0x88, 0x64, 0x11, 0x00]
            prefix += list(field(encap, 47, 32).to_bytes(2, "big"))
            prefix += [0x00, 0x00]
            prefix += list(field(encap, 31, 16).to_bytes(2, "big"))

        length = len(prefix)
        prefix += [0] * (32 - length)
        return int.from_bytes(bytes(prefix), "big"), length

    def lookup(self, request):
        session_index = field(request, 13, 0)
        flow_hash = field(request, 29, 14)
        tag = field(request, 47, 30)
        record = self.session[session_index]
        walk = self.walk(session_index, flow_hash)

        shaper_queue = field(record, 37, 22) if walk.status != STATUS_INVALID_SESSION else 0
        prefix = 0
        length = 0
        egress = 0
        if walk.status == STATUS_OK:
            prefix, length = self.prefix(record, walk.entry)
            egress = field(walk.entry, 44, 37)

        return (prefix | (tag << 256) | (shaper_queue << 274) | (length << 290)
                | (walk.levels << 296) | (walk.status << 299) | (walk.index << 301)
                | (egress << 312))


class Registers:
    # commands take effect when their COMMAND write is decoded, the model has no cycles

    def __init__(self, tables, walkers=12):
        self.tables = tables
        self.walkers = walkers
        self.data = [0] * 4
        self.src_mac_lo = 0
        self.src_mac_hi = 0
        self.commands = []

    @staticmethod
    def merge(old, new, strobes):
        for byte in range(4):
            if strobes >> byte & 1:
                old = (old & ~(0xFF << 8 * byte)) | (new & (0xFF << 8 * byte))
        return old & 0xFFFFFFFF

    def write(self, address, data, strobes=0xF):
        if address in ADDR_DATA:
            word = ADDR_DATA.index(address)
            self.data[word] = self.merge(self.data[word], data, strobes)
        elif address == ADDR_COMMAND:
            if data >> 31 & 1:
                table = field(data, 29, 28)
                index = field(data, 13, 0)
                payload = sum(word << 32 * number for number, word in enumerate(self.data))
                self.commands.append((table, index, payload))
                self.tables.apply(table, index, payload)
        elif address == ADDR_SRC_MAC_LO:
            self.src_mac_lo = self.merge(self.src_mac_lo, data, strobes)
        elif address == ADDR_SRC_MAC_HI:
            self.src_mac_hi = self.merge(self.src_mac_hi, data, strobes) & 0xFFFF
        elif address in (ADDR_STATUS, ADDR_INFO):
            pass
        else:
            return RESP_SLVERR
        self.tables.src_mac = (self.src_mac_hi << 32) | self.src_mac_lo
        return RESP_OKAY

    def read(self, address):
        if address in ADDR_DATA:
            return self.data[ADDR_DATA.index(address)], RESP_OKAY
        if address == ADDR_SRC_MAC_LO:
            return self.src_mac_lo, RESP_OKAY
        if address == ADDR_SRC_MAC_HI:
            return self.src_mac_hi, RESP_OKAY
        if address in (ADDR_COMMAND, ADDR_STATUS):
            return 0, RESP_OKAY
        if address == ADDR_INFO:
            return self.walkers & 0xFF, RESP_OKAY
        return 0, RESP_SLVERR

    def command_writes(self, table, index, payload):
        """The AXI writes that software issues for one command."""
        writes = [(ADDR_DATA[word], field(payload, 32 * word + 31, 32 * word), 0xF)
                  for word in range(DATA_WORDS[table])]
        writes.append((ADDR_COMMAND, command_word(table, index), 0xF))
        return writes

    def command(self, table, index, payload=0):
        for address, data, strobes in self.command_writes(table, index, payload):
            self.write(address, data, strobes)


def self_check():
    tables = Tables()
    registers = Registers(tables)
    registers.write(ADDR_SRC_MAC_LO, 0x33445566)
    registers.write(ADDR_SRC_MAC_HI, 0xFFFF1122)
    assert tables.src_mac == 0x112233445566

    registers.command(TABLE_ENCAP, 5, encap_record(0x0A0B0C0D0E0F, tag_count=2, tag0_tci=0x0064,
                                                   tag1_tci=0x00C8, tag0_qinq=True, pppoe=True,
                                                   pppoe_session=0x1234, ppp_protocol=0x0021))
    registers.command(TABLE_ADJACENCY, 16, group_entry(TYPE_ECMP, 2, 20))
    registers.command(TABLE_ADJACENCY, 20, next_hop_entry(7, True, False, 5, 0x123))
    registers.command(TABLE_ADJACENCY, 21, next_hop_entry(9))
    registers.command(TABLE_SESSION, 300, session_record(True, 0xBEEF, 5, 16))

    result = tables.lookup(request_word(300, 0x0000, tag=0x2ABCD))
    prefix = (result & mask(256)).to_bytes(32, "big")
    assert prefix[:12] == bytes.fromhex("0a0b0c0d0e0f112233445566")
    assert prefix[12:20] == bytes.fromhex("8100a123810000c8")
    assert prefix[20:30] == bytes.fromhex("88641100123400000021")
    assert field(result, 295, 290) == 30
    assert field(result, 300, 299) == STATUS_OK
    assert field(result, 298, 296) == 2
    assert field(result, 311, 301) == 20
    assert field(result, 319, 312) == 7
    assert field(result, 273, 256) == 0x2ABCD
    assert field(result, 289, 274) == 0xBEEF

    result = tables.lookup(request_word(300, 0x8000))
    assert field(result, 311, 301) == 21
    assert field(result, 295, 290) == 30
    assert registers.write(0x024, 1) == RESP_SLVERR
    assert registers.read(0x024) == (0, RESP_SLVERR)
    assert tables.lookup(request_word(1, 0)) >> 296 == STATUS_INVALID_SESSION << 3


if __name__ == "__main__":
    self_check()
    print("model self check passed")
