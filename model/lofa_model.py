"""Transaction model of Lofa-IWF: classification, translation, forwarding,
learning, aging and configuration as the interface specification gives them.

A frame is processed as a whole.  Table writes that the hardware makes later
(learns, moves, refreshes) are returned as actions and applied by the caller,
so a test can keep them apart from the searches that they would race."""

import os
import re

VXLAN = 0
PBB = 1
KIND_VTEP = 0
KIND_BMAC = 1

ETHERTYPE_IPV4 = 0x0800
ETHERTYPE_BTAG = 0x88A8
ETHERTYPE_ITAG = 0x88E7
ETHERTYPE_CONFIG = 0x88B5
VXLAN_PORT = 4789
VXLAN_HEADER = 50
PBB_HEADER = 22
PBB_MAX = 1600

OP_WRITE = 0x01
OP_READ = 0x02
TARGET_VNI_MAP = 0x01
TARGET_ISID_MAP = 0x02
TARGET_SLICE_REG = 0x03
TARGET_ENDPOINT = 0x04
TARGET_MAC = 0x05
TARGET_TOP_REG = 0x06
TARGET_COUNTER = 0x07
STATUS_OK = 0x00
STATUS_BAD_COMMAND = 0x01
STATUS_BAD_INDEX = 0x02
STATUS_OTHER_WAY = 0x03

SLICE_REG_BITS = (32, 48, 48, 12)
TOP_REG_NAMES = ("age_period", "control", "learned", "moved", "aged_out",
                 "learn_overflow", "learn_no_endpoint", "table_full")
COUNTER_NAMES = ("rx_frames", "tx_frames", "drop_kind", "drop_runt", "drop_long",
                 "drop_ipv4", "drop_no_map", "drop_endpoint")
DROP_COUNTER = {name: index for index, name in enumerate(COUNTER_NAMES)}
TOP_REG = {name: index for index, name in enumerate(TOP_REG_NAMES)}



def _lanes_per_slice():
    """The sizing parameter, as the package sets it."""
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "lofa_pkg.sv")
    with open(path) as handle:
        match = re.search(r"LANES_PER_SLICE\s*=\s*(\d+)", handle.read())
    return int(match.group(1))


LANES = 4 * _lanes_per_slice()
MASK32 = (1 << 32) - 1
MASK48 = (1 << 48) - 1


class Undefined(Exception):
    """A case that the specification leaves open; a test must not reach it."""


# hash functions, as in the package

def map_row(key):
    return ((key >> 16) ^ (key >> 8) ^ key) & 0xFF


def endpoint_row(address):
    fold = 0
    for shift in range(0, 48, 8):
        fold ^= (address >> shift) & 0xFF
    return fold


def _fold(way, high):
    fold = 0
    for i in range(6):
        chunk = (high >> (11 * i)) & 0x7FF
        if way:
            chunk = ((chunk << i) | (chunk >> (11 - i))) & 0x7FF
        fold ^= chunk
    return fold


def mac_index(way, key):
    return (key & 0x7FF) ^ _fold(way, key >> 11)


def mac_position(way, key):
    index = mac_index(way, key)
    return 8 * way + (index >> 8), index & 0xFF


def mac_key_at(bank, row, key_high):
    way = bank >> 3
    index = ((bank & 7) << 8) | row
    return (key_high << 11) | (index ^ _fold(way, key_high))


def mac_key(isid, cmac):
    return ((isid & 0xFFFFFF) << 48) | (cmac & MASK48)


def is_group(mac):
    return (mac >> 40) & 1 == 1


# field access

def get(data, offset, size):
    return int.from_bytes(bytes(data[offset:offset + size]), "big")


def put(value, size):
    return (value & ((1 << (8 * size)) - 1)).to_bytes(size, "big")


def ones_sum(data):
    total = 0
    for i in range(0, len(data), 2):
        total += (data[i] << 8) | data[i + 1]
        total = (total & 0xFFFF) + (total >> 16)
    return total


def ipv4_checksum(header):
    return ~ones_sum(header) & 0xFFFF


def flow_hash(frame):
    value = 0
    for i in range(22, 36, 2):
        value ^= (frame[i] << 8) | frame[i + 1]
    return value


# table rows

def map_entry(valid, key, value, flood):
    return (int(valid) << 63) | ((key & 0xFFFFFF) << 34) | ((value & 0xFFFFFF) << 10) | (flood & 0x3FF)


def map_fields(entry):
    return {"valid": (entry >> 63) & 1, "key": (entry >> 34) & 0xFFFFFF,
            "value": (entry >> 10) & 0xFFFFFF, "flood": entry & 0x3FF}


def endpoint_entry(valid, kind, address, nexthop=0):
    return (int(valid) << 127) | (kind << 126) | ((address & MASK48) << 78) | ((nexthop & MASK48) << 30)


def endpoint_fields(row):
    return {"valid": (row >> 127) & 1, "kind": (row >> 126) & 1,
            "address": (row >> 78) & MASK48, "nexthop": (row >> 30) & MASK48}


def mac_entry(valid, static, age, key, endpoint, source_kind, source_address):
    return ((int(valid) << 127) | (int(static) << 126) | ((age & 3) << 124) |
            ((key >> 11) << 63) | ((endpoint & 0x3FF) << 53) | (source_kind << 52) |
            ((source_address & MASK48) << 4))


def mac_fields(row):
    return {"valid": (row >> 127) & 1, "static": (row >> 126) & 1, "age": (row >> 124) & 3,
            "key_high": (row >> 63) & ((1 << 61) - 1), "endpoint": (row >> 53) & 0x3FF,
            "source_kind": (row >> 52) & 1, "source_address": (row >> 4) & MASK48}


class Result:
    """What one received frame does."""

    def __init__(self, lane, frame):
        self.lane = lane
        self.frame = bytes(frame)
        self.kind = None          # "config", "drop" or "forward"
        self.drop = None          # counter name of the drop reason
        self.output = None        # translated frame
        self.reply = None         # configuration reply, 64 bytes
        self.reply_mask = None    # bytes of the reply that the specification fixes
        self.actions = []         # later table writer work
        self.reads = set()        # resources whose state decided the result
        self.writes = set()       # resources this frame changes now
        self.counts = set()       # counters it steps
        self.endpoint = None      # resolved endpoint ID
        self.flooded = None

    def __repr__(self):
        return "Result(lane=%d %s %s)" % (self.lane, self.kind, self.drop or "")


class Model:
    def __init__(self):
        self.reset()

    def reset(self):
        self.vni_map = [[0] * 256 for _ in range(4)]
        self.isid_map = [[0] * 256 for _ in range(4)]
        self.slice_reg = [0, 0, 0, 0]
        self.endpoint = [0] * 1024
        self.mac = [[0] * 256 for _ in range(16)]
        self.top_reg = [0, 1, 0, 0, 0, 0, 0, 0]
        self.counter = [[0] * 8 for _ in range(LANES)]
        # learned state that traffic outside this model changed
        self.mac_unknown = False
        self.top_unknown = set()
        # rows that aging invalidated: only their valid bit is specified
        self.aged_rows = set()

    # lookups

    def map_lookup(self, table, key):
        row = map_row(key)
        found = []
        for way in range(4):
            fields = map_fields(table[way][row])
            if fields["valid"] and fields["key"] == key:
                found.append(fields)
        if len(found) > 1:
            raise Undefined("key %06x valid in two map ways" % key)
        return found[0] if found else None

    def mac_search(self, key):
        hits = []
        for way in range(2):
            bank, row = mac_position(way, key)
            fields = mac_fields(self.mac[bank][row])
            if fields["valid"] and fields["key_high"] == key >> 11:
                hits.append((way, bank, row, fields))
        if len(hits) > 1:
            raise Undefined("MAC key %018x in both ways" % key)
        return hits[0] if hits else None

    def endpoint_for_source(self, kind, address):
        row = endpoint_row(address)
        for bank in range(4):
            fields = endpoint_fields(self.endpoint[bank * 256 + row])
            if fields["valid"] and fields["kind"] == kind and fields["address"] == address:
                return bank * 256 + row
        return None

    # frames

    def receive(self, lane, frame, pad=0xE7):
        """Process one frame received on lane; table writer actions are returned, not applied.

        Beat 0 is classified as received, so a frame shorter than a beat is read with the bytes
        that filled the rest of its beat (pad)."""
        result = Result(lane, frame)
        length = len(frame)
        if length < 1:
            raise Undefined("empty frame")
        head = bytes(frame[:64]) + bytes([pad]) * max(0, 64 - length)
        ethertype = get(head, 12, 2)

        if lane == 0 and ethertype == ETHERTYPE_CONFIG:
            result.kind = "config"
            self.configure(head, result)
            return result

        result.counts.add(("counter", lane, 0))
        self.counter[lane][0] += 1

        ingress = None
        if (ethertype == ETHERTYPE_IPV4 and head[23] == 17 and get(head, 36, 2) == VXLAN_PORT and
                head[42] & 0x08):
            ingress = VXLAN
        elif ethertype == ETHERTYPE_BTAG and get(head, 16, 2) == ETHERTYPE_ITAG:
            ingress = PBB
        if ingress is None:
            return self._drop(result, "drop_kind")
        if length < (62 if ingress == VXLAN else 34):
            return self._drop(result, "drop_runt")
        if ingress == VXLAN and (head[14] != 0x45 or get(head, 20, 2) & 0x3FFF or
                                 ones_sum(head[14:34]) != 0xFFFF):
            return self._drop(result, "drop_ipv4")
        if ingress == PBB and length > PBB_MAX:
            return self._drop(result, "drop_long")

        if ingress == VXLAN:
            service = get(head, 46, 3)
            table, table_name = self.vni_map, "vni"
            cda, csa = get(head, 50, 6), get(head, 56, 6)
            source_kind, source_address = KIND_VTEP, get(head, 26, 4)
        else:
            service = get(head, 19, 3)
            table, table_name = self.isid_map, "isid"
            cda, csa = get(head, 22, 6), get(head, 28, 6)
            source_kind, source_address = KIND_BMAC, get(head, 6, 6)

        result.reads.add(("map", table_name, map_row(service)))
        entry = self.map_lookup(table, service)
        if entry is None:
            return self._drop(result, "drop_no_map")
        isid = entry["value"] if ingress == VXLAN else service
        other = entry["value"] if ingress == PBB else service

        # DA search
        da_key = mac_key(isid, cda)
        result.reads.add(("key", da_key))
        if self.mac_unknown and not is_group(cda):
            self._check_unlearned(da_key)
        endpoint_id = entry["flood"]
        flooded = True
        if not is_group(cda):
            hit = self.mac_search(da_key)
            if hit is not None:
                fields = hit[3]
                result.reads.add(("endpoint", fields["endpoint"]))
                row = endpoint_fields(self.endpoint[fields["endpoint"]])
                if (row["valid"] and row["kind"] == fields["source_kind"] and
                        row["address"] == fields["source_address"]):
                    endpoint_id = fields["endpoint"]
                    flooded = False

        # SA search
        if not is_group(csa):
            self._sa_search(result, mac_key(isid, csa), source_kind, source_address)

        result.reads.add(("endpoint", endpoint_id))
        result.endpoint = endpoint_id
        result.flooded = flooded
        target = endpoint_fields(self.endpoint[endpoint_id])
        ingress_kind = KIND_VTEP if ingress == VXLAN else KIND_BMAC
        if not target["valid"] or target["kind"] == ingress_kind:
            return self._drop(result, "drop_endpoint")

        if ingress == VXLAN:
            result.reads.update({("slice_reg", 2), ("slice_reg", 3)})
            output = (put(target["address"], 6) + put(self.slice_reg[2], 6) +
                      put(ETHERTYPE_BTAG, 2) + put(self.slice_reg[3] & 0xFFF, 2) +
                      put(ETHERTYPE_ITAG, 2) + put(isid, 4) + frame[VXLAN_HEADER:])
        else:
            result.reads.update({("slice_reg", 0), ("slice_reg", 1)})
            ip = bytearray(put(0x4500, 2) + put(length + 14, 2) + put(0, 2) + put(0x4000, 2) +
                           bytes([64, 17]) + put(0, 2) + put(self.slice_reg[0], 4) +
                           put(target["address"], 4))
            ip[10:12] = put(ipv4_checksum(ip), 2)
            port = 0xC000 | (flow_hash(head) & 0x3FFF)
            output = (put(target["nexthop"], 6) + put(self.slice_reg[1], 6) + put(ETHERTYPE_IPV4, 2) +
                      bytes(ip) + put(port, 2) + put(VXLAN_PORT, 2) + put(length - 6, 2) + put(0, 2) +
                      bytes([0x08, 0, 0, 0]) + put(other, 3) + bytes([0]) + frame[PBB_HEADER:])
        result.kind = "forward"
        result.output = bytes(output)
        result.counts.add(("counter", lane, 1))
        self.counter[lane][1] += 1
        return result

    def _drop(self, result, reason):
        result.kind = "drop"
        result.drop = reason
        index = DROP_COUNTER[reason]
        result.counts.add(("counter", result.lane, index))
        self.counter[result.lane][index] += 1
        return result

    def _check_unlearned(self, key):
        # only keys from the bench's own generators can have been learned by
        # traffic this model did not see; those keys carry the local bit in the C-MAC
        if (key >> 41) & 1:
            raise Undefined("search for a key that outside traffic may have learned")

    def _sa_search(self, result, key, source_kind, source_address):
        result.reads.add(("key", key))
        result.reads.add(("top_reg", 1))
        if self.mac_unknown:
            self._check_unlearned(key)
        hit = self.mac_search(key)
        if hit is None:
            result.actions.append(("learn", key, source_kind, source_address))
            return
        way, bank, row, fields = hit
        if fields["static"]:
            return
        if fields["source_kind"] != source_kind or fields["source_address"] != source_address:
            result.actions.append(("learn", key, source_kind, source_address))
        elif fields["age"] != 0:
            result.actions.append(("refresh", key, source_kind, source_address))

    # table writer

    def action_effects(self, action):
        """Resources an action reads and writes, judged on the present state."""
        kind, key, source_kind, source_address = action
        reads = {("key", key), ("top_reg", 1)}
        writes = {("key", key)}
        if kind == "learn":
            row = endpoint_row(source_address)
            reads.update(("endpoint", bank * 256 + row) for bank in range(4))
            for way in range(2):
                bank, row = mac_position(way, key)
                reads.add(("occupancy", bank, row))
                writes.add(("occupancy", bank, row))
            writes.update({("top_reg", 2), ("top_reg", 3), ("top_reg", 6), ("top_reg", 7)})
        return reads, writes

    def apply(self, action):
        kind, key, source_kind, source_address = action
        if self.mac_unknown:
            raise Undefined("learning into a MAC table that outside traffic changed")
        if not self.top_reg[1] & 1 and kind == "learn":
            return None
        hit = self.mac_search(key)
        if kind == "refresh":
            if hit is None:
                return None
            way, bank, row, fields = hit
            if (not fields["static"] and fields["source_kind"] == source_kind and
                    fields["source_address"] == source_address):
                self.mac[bank][row] &= ~(3 << 124)
            return None

        endpoint_id = self.endpoint_for_source(source_kind, source_address)
        if endpoint_id is None:
            self.top_reg[6] = (self.top_reg[6] + 1) & MASK32
            return "learn_no_endpoint"
        new = mac_entry(1, 0, 0, key, endpoint_id, source_kind, source_address)
        if hit is not None:
            way, bank, row, fields = hit
            if fields["static"]:
                return None
            if fields["source_kind"] == source_kind and fields["source_address"] == source_address:
                self.mac[bank][row] &= ~(3 << 124)
                return None
            self.mac[bank][row] = new
            self.aged_rows.discard((bank, row))
            self.top_reg[3] = (self.top_reg[3] + 1) & MASK32
            return "moved"
        for way in range(2):
            bank, row = mac_position(way, key)
            if not mac_fields(self.mac[bank][row])["valid"]:
                self.mac[bank][row] = new
                self.aged_rows.discard((bank, row))
                self.top_reg[2] = (self.top_reg[2] + 1) & MASK32
                return "learned"
        self.top_reg[7] = (self.top_reg[7] + 1) & MASK32
        return "table_full"

    def sweep(self):
        for bank in range(16):
            for row in range(256):
                fields = mac_fields(self.mac[bank][row])
                if not fields["valid"] or fields["static"]:
                    continue
                if fields["age"] == 3:
                    self.mac[bank][row] = 0
                    self.aged_rows.add((bank, row))
                    self.top_reg[4] = (self.top_reg[4] + 1) & MASK32
                else:
                    self.mac[bank][row] += 1 << 124

    # configuration

    def configure(self, frame, result):
        opcode, target = frame[14], frame[15]
        index, data = get(frame, 16, 2), get(frame, 20, 16)
        reply = bytearray(64)
        reply[0:6] = frame[6:12]
        reply[6:12] = frame[0:6]
        reply[12:14] = put(ETHERTYPE_CONFIG, 2)
        reply[14] = opcode | 0x80
        reply[15:20] = frame[15:20]
        status, answer = self._command(opcode, target, index, data, result)
        reply[20:36] = put(answer if answer is not None else 0, 16)
        reply[36] = status
        mask = bytearray([0xFF] * 64)
        if status != STATUS_OK:
            # the data of a failed command is not specified
            mask[20:36] = bytes(16)
        elif target == TARGET_MAC and opcode == OP_READ and (index >> 8, index & 0xFF) in self.aged_rows:
            mask[20:36] = bytes([0x80]) + bytes(15)
        result.reply = bytes(reply)
        result.reply_mask = bytes(mask)
        result.status = status

    def _command(self, opcode, target, index, data, result):
        if opcode not in (OP_WRITE, OP_READ):
            if target not in range(1, 8):
                raise Undefined("bad opcode and bad target together")
            return STATUS_BAD_COMMAND, None
        write = opcode == OP_WRITE
        limits = {TARGET_VNI_MAP: 1024, TARGET_ISID_MAP: 1024, TARGET_SLICE_REG: 4,
                  TARGET_ENDPOINT: 1024, TARGET_MAC: 4096, TARGET_TOP_REG: 8, TARGET_COUNTER: 64}
        if target not in limits:
            return STATUS_BAD_COMMAND, None
        if index >= limits[target] or (target == TARGET_COUNTER and index >> 3 >= LANES):
            return STATUS_BAD_INDEX, None

        if target in (TARGET_VNI_MAP, TARGET_ISID_MAP):
            table = self.vni_map if target == TARGET_VNI_MAP else self.isid_map
            name = "vni" if target == TARGET_VNI_MAP else "isid"
            way, row = index >> 8, index & 0xFF
            if write:
                if data >> 64 or (data >> 58) & 0x1F:
                    raise Undefined("map write with bits outside the entry")
                table[way][row] = data
                result.writes.add(("map", name, row))
                return STATUS_OK, data
            result.reads.add(("map", name, row))
            return STATUS_OK, table[way][row]

        if target == TARGET_SLICE_REG:
            if write:
                if data >> SLICE_REG_BITS[index]:
                    raise Undefined("register write with bits outside the register")
                self.slice_reg[index] = data
                result.writes.add(("slice_reg", index))
                return STATUS_OK, data
            result.reads.add(("slice_reg", index))
            return STATUS_OK, self.slice_reg[index]

        if target == TARGET_ENDPOINT:
            if write:
                if data & ((1 << 30) - 1):
                    raise Undefined("endpoint write with reserved bits set")
                self.endpoint[index] = data
                result.writes.add(("endpoint", index))
                return STATUS_OK, data
            result.reads.add(("endpoint", index))
            return STATUS_OK, self.endpoint[index]

        if target == TARGET_MAC:
            bank, row = index >> 8, index & 0xFF
            if write:
                if data & 0xF:
                    raise Undefined("MAC write with reserved bits set")
                new = mac_fields(data)
                new_key = mac_key_at(bank, row, new["key_high"])
                if new["valid"]:
                    other_bank, other_row = mac_position(1 - (bank >> 3), new_key)
                    other = mac_fields(self.mac[other_bank][other_row])
                    result.reads.add(("occupancy", other_bank, other_row))
                    if other["valid"] and other["key_high"] == new["key_high"]:
                        return STATUS_OTHER_WAY, None
                for old in (self.mac[bank][row], data):
                    fields = mac_fields(old)
                    if fields["valid"]:
                        result.writes.add(("key", mac_key_at(bank, row, fields["key_high"])))
                result.writes.add(("occupancy", bank, row))
                self.mac[bank][row] = data
                self.aged_rows.discard((bank, row))
                return STATUS_OK, data
            result.reads.add(("occupancy", bank, row))
            fields = mac_fields(self.mac[bank][row])
            if fields["valid"]:
                result.reads.add(("key", mac_key_at(bank, row, fields["key_high"])))
            if self.mac_unknown:
                raise Undefined("MAC read after outside traffic")
            return STATUS_OK, self.mac[bank][row]

        if target == TARGET_TOP_REG:
            if write:
                if index >= 2:
                    return STATUS_BAD_COMMAND, None
                if index == 1 and data >> 1:
                    raise Undefined("control write with unused bits set")
                if index == 0 and data >> 32:
                    raise Undefined("age_period write with bits above 31")
                self.top_reg[index] = data
                result.writes.add(("top_reg", index))
                return STATUS_OK, data
            if index in self.top_unknown:
                raise Undefined("read of %s after outside traffic" % TOP_REG_NAMES[index])
            result.reads.add(("top_reg", index))
            return STATUS_OK, self.top_reg[index]

        lane, which = index >> 3, index & 7
        if write:
            return STATUS_BAD_COMMAND, None
        result.reads.add(("counter", lane, which))
        return STATUS_OK, self.counter[lane][which] & MASK32


# frame builders

def pattern_byte(seed, offset):
    return (seed + offset * (((seed >> 8) & 0xFF) | 1) + (offset >> 8) * 0x35) & 0xFF


def inner_frame(cda, csa, ethertype, length, seed):
    """Inner frame of length bytes; bytes from offset 14 on follow the pattern."""
    head = put(cda, 6) + put(csa, 6) + put(ethertype, 2)
    return (head + bytes(pattern_byte(seed, offset) for offset in range(14, length)))[:length]


def vxlan_frame(vni, inner, source_ip, outer_da=0x001B00000001, outer_sa=0x001C00000002,
                destination_ip=0x0A640001, dscp=0, identification=0, flags=0x4000, ttl=64,
                udp_source=0x1234, udp_checksum=0, vxlan_flags=0x08, reserved=(0, 0, 0, 0),
                protocol=17, udp_port=VXLAN_PORT, version=0x45, checksum=None, ethertype=ETHERTYPE_IPV4,
                total_length=None):
    length = VXLAN_HEADER + len(inner)
    ip = bytearray(bytes([version, dscp]) +
                   put(length - 14 if total_length is None else total_length, 2) +
                   put(identification, 2) + put(flags, 2) + bytes([ttl, protocol]) + put(0, 2) +
                   put(source_ip, 4) + put(destination_ip, 4))
    ip[10:12] = put(ipv4_checksum(ip) if checksum is None else checksum, 2)
    header = (put(outer_da, 6) + put(outer_sa, 6) + put(ethertype, 2) + bytes(ip) +
              put(udp_source, 2) + put(udp_port, 2) + put(length - 34, 2) + put(udp_checksum, 2) +
              bytes([vxlan_flags, reserved[0], reserved[1], reserved[2]]) + put(vni, 3) +
              bytes([reserved[3]]))
    assert len(header) == VXLAN_HEADER
    return header + inner


def pbb_frame(isid, inner, bsa, bda=0x001E00000003, btag_tci=0x0064, itag_flags=0x00,
              btag=ETHERTYPE_BTAG, itag=ETHERTYPE_ITAG):
    header = (put(bda, 6) + put(bsa, 6) + put(btag, 2) + put(btag_tci, 2) + put(itag, 2) +
              bytes([itag_flags]) + put(isid, 3))
    assert len(header) == PBB_HEADER
    return header + inner


def config_frame(opcode, target, index, sequence, data=0, destination=0x0000000000B5,
                 source=0x02000000C0DE, length=64, tail_seed=0x5A):
    body = (put(destination, 6) + put(source, 6) + put(ETHERTYPE_CONFIG, 2) + bytes([opcode, target]) +
            put(index, 2) + put(sequence, 2) + put(data, 16))
    return body + bytes(pattern_byte(tail_seed, offset) for offset in range(len(body), length))
