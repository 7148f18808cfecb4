#!/usr/bin/env python3
"""Reference model of tevel-ucm: hash, normalization, tables, insert engine and lookup."""

import sys

MASK64 = (1 << 64) - 1
MASK44 = (1 << 44) - 1

IV_D = 0x6A09E667F3BCC908
IV_P = 0xBB67AE8584CAA73B
K1 = 0x3C6EF372FE94F82B
K2 = 0xA54FF53A5F1D36F1

LANES = 6
KICK_LIMIT = 8
STASH = 4
DOMAIN_BANKS = 16
PATH_BANKS = 4
ROWS = 256

# Error codes
ERR_OK = 0
ERR_FRAME = 1
ERR_KEEP = 2
ERR_EMPTY = 3
ERR_CHAR = 4
ERR_LABEL = 5

# Command outcomes
OUT_NONE = 0
OUT_INSERTED = 1
OUT_UPDATED = 2
OUT_DELETED = 3
OUT_NOT_FOUND = 4
OUT_REFUSED = 5
OUT_ABORTED = 6
OUT_ROW = 7

# Entry flags, bits 63:60
FLAG_VALID = 1
FLAG_PATHS = 2
FLAG_EXACT = 4
FLAG_SPARE = 8

KIND_NONE = 0
KIND_DOMAIN = 1
KIND_PATH = 2

HOST_CHARS = set(b"abcdefghijklmnopqrstuvwxyz0123456789-_.")


# Hash

def rotl(x, r):
    return ((x << r) | (x >> (64 - r))) & MASK64


def hash_round(s, c):
    a = s ^ (c & MASK64)
    b = (a + (rotl(a, 29) ^ (c >> 64))) & MASK64
    return b ^ rotl(b, 17) ^ rotl(b, 43)


def finish(s):
    t = hash_round(s ^ K1, 0)
    return hash_round(t ^ K2, 0)


def alt12(sig):
    x = (sig & 0xFFF) ^ ((sig >> 12) & 0xFFF) ^ ((sig >> 24) & 0xFFF) ^ ((sig >> 36) & 0xFF)
    return x if x else 0x001


def alt8(sig):
    h = alt12(sig)
    x = (h & 0xFF) ^ (h >> 8)
    return x if x else 0x01


def chunk(buf, j):
    return int.from_bytes(bytes(buf[16 * j:16 * j + 16]), "little")


def domain_state(suffix):
    """Hash state before the finish, for a suffix given as bytes."""
    assert 0 < len(suffix) <= 64
    buf = bytes(64 - len(suffix)) + bytes(suffix)
    s = IV_D
    for j in (3, 2, 1, 0):
        s = hash_round(s, chunk(buf, j))
    return s


def domain_key(suffix):
    """Signature, bucket 0 and bucket 1 of a domain suffix."""
    s = domain_state(suffix)
    u = finish(s)
    sig = u & MASK44
    bucket0 = (u >> 44) & 0xFFF
    return {"state": s, "u": u, "sig": sig, "bucket0": bucket0,
            "bucket1": bucket0 ^ alt12(sig)}


def path_state(prefix):
    assert len(prefix) <= 64
    buf = bytes(prefix) + bytes(64 - len(prefix))
    p = IV_P
    for j in (0, 1, 2, 3):
        p = hash_round(p, chunk(buf, j))
    return p


def path_key(prefix, seed_sig, depth):
    """Signature, bank and both rows of a path prefix of depth 1 to 4."""
    p = path_state(prefix)
    v = finish(p ^ (seed_sig & MASK44))
    sig = v & MASK44
    row0 = (v >> 44) & 0xFF
    return {"state": p, "v": v, "sig": sig, "bank": depth - 1, "row0": row0,
            "row1": row0 ^ alt8(sig)}


# Normalization

def labels_of(name):
    return name.split(b".")


def suffix(name, m):
    """The suffix of m labels of a normalized name."""
    return b".".join(labels_of(name)[-m:])


def path_prefixes(path):
    """Prefixes of depth 1 to 4 of a path, after its cut at '?' or '#'."""
    for stop in (b"?", b"#"):
        pos = path.find(stop)
        if pos >= 0:
            path = path[:pos]
    slashes = [i for i, b in enumerate(path) if b == ord("/")]
    prefixes = []
    for d in range(1, min(4, len(slashes)) + 1):
        prefixes.append(path[:slashes[d]] if len(slashes) > d else path)
    return prefixes


def keep_prefix_length(keep, width=64):
    """Length when the present bytes form a prefix, else None."""
    n = 0
    while n < width and (keep >> n) & 1:
        n += 1
    return n if (keep >> n) == 0 else None


class Request:
    """One request as it is sent: raw field bytes, keep bits, tag and framing.

    last_beat is the beat that carries req_tlast: 3 for a good request, 0 to 2
    for an early end, None when no beat carries it."""

    def __init__(self, host=b"", path=b"", tag=0, host_keep=None, path_keep=None,
                 last_beat=3):
        self.host = bytes(host).ljust(64, b"\0")[:64]
        self.path = bytes(path).ljust(64, b"\0")[:64]
        self.host_keep = (1 << len(host)) - 1 if host_keep is None else host_keep
        self.path_keep = (1 << len(path)) - 1 if path_keep is None else path_keep
        self.tag = tag & 0xFFFF
        self.last_beat = last_beat

    def beats(self):
        """The four beats (tdata, tkeep, tlast), with missing beats empty."""
        out = []
        fields = [(self.host, self.host_keep), (self.path, self.path_keep)]
        end = 3 if self.last_beat is None else self.last_beat
        for beat in range(4):
            data, keep = fields[beat // 2]
            half = beat % 2
            if beat > end:
                out.append((0, 0, 0))
                continue
            tdata = int.from_bytes(data[32 * half:32 * half + 32], "little")
            tkeep = (keep >> (32 * half)) & 0xFFFFFFFF
            out.append((tdata, tkeep, 1 if beat == self.last_beat else 0))
        return out

    def received(self):
        """Fields as the block sees them: beats after an early end are empty."""
        host_keep, path_keep = self.host_keep, self.path_keep
        host, path = self.host, self.path
        if self.last_beat is not None and self.last_beat < 3:
            masks = [0xFFFFFFFF if b <= self.last_beat else 0 for b in range(4)]
            host_keep &= masks[0] | (masks[1] << 32)
            path_keep &= masks[2] | (masks[3] << 32)
        return host, host_keep, path, path_keep


def normalize(req):
    """Error code, normalized name, label count, path prefixes."""
    host, host_keep, path, path_keep = req.received()
    if req.last_beat != 3:
        return ERR_FRAME, None, 0, []
    n = keep_prefix_length(host_keep)
    plen = keep_prefix_length(path_keep)
    if n is None or plen is None:
        return ERR_KEEP, None, 0, []
    if n == 0:
        return ERR_EMPTY, None, 0, []
    name = bytes(host[:n]).lower()
    if any(b not in HOST_CHARS for b in name):
        return ERR_CHAR, None, 0, []
    labels = labels_of(name)
    if any(len(label) == 0 for label in labels):
        return ERR_LABEL, None, 0, []
    return ERR_OK, name, len(labels), path_prefixes(bytes(path[:plen]))


# Tables and the insert engine

def make_entry(sig, category, flags):
    return (sig & MASK44) | ((category & 0xFFFF) << 44) | (((flags | FLAG_VALID) & 0xF) << 60)


def entry_sig(entry):
    return entry & MASK44


def entry_valid(entry):
    return (entry >> 60) & 1


def entry_flags(entry):
    return (entry >> 60) & 0xF


def entry_category(entry):
    return (entry >> 44) & 0xFFFF


class Place:
    """A row of one table: domain buckets are 12 bits (bank, row), path rows
    carry their path bank."""

    def __init__(self, path, bank, row):
        self.path = path
        self.bank = bank
        self.row = row

    def key(self):
        return (self.path, self.bank, self.row)

    def physical_bank(self):
        return DOMAIN_BANKS + self.bank if self.path else self.bank

    def other(self, sig):
        if self.path:
            return Place(True, self.bank, self.row ^ alt8(sig))
        bucket = ((self.bank << 8) | self.row) ^ alt12(sig)
        return Place(False, bucket >> 8, bucket & 0xFF)

    def __repr__(self):
        return "%s%d:%02x" % ("P" if self.path else "D", self.bank, self.row)


def place_of_bucket(path, bucket):
    if path:
        return Place(True, (bucket >> 8) & 3, bucket & 0xFF)
    return Place(False, (bucket >> 8) & 0xF, bucket & 0xFF)


class UcmModel:
    def __init__(self):
        self.clear()
        self.result_reg = 0
        self.row_reg = 0
        self.ambiguous_drain = False
        self.log = []
        self.touched = set()

    def clear(self):
        self.banks = [[[0, 0] for _ in range(ROWS)] for _ in range(DOMAIN_BANKS + PATH_BANKS)]
        self.stash = [None] * STASH

    def copy(self):
        other = UcmModel.__new__(UcmModel)
        other.banks = [[list(row) for row in bank] for bank in self.banks]
        other.stash = [dict(s) if s else None for s in self.stash]
        other.result_reg = self.result_reg
        other.row_reg = self.row_reg
        other.ambiguous_drain = self.ambiguous_drain
        other.log = []
        other.touched = set()
        return other

    def row(self, place):
        return self.banks[place.physical_bank()][place.row]

    def stash_count(self):
        return sum(1 for s in self.stash if s)

    def entries(self):
        """Every entry held, with where it is."""
        out = []
        for b, bank in enumerate(self.banks):
            for r, row in enumerate(bank):
                for slot in (0, 1):
                    if entry_valid(row[slot]):
                        out.append((row[slot], ("row", b, r, slot)))
        for i, s in enumerate(self.stash):
            if s:
                out.append((s["entry"], ("stash", i)))
        return out

    def find(self, path, sig, place0):
        """Where a key is: ('row', place, slot), ('stash', index) or None."""
        place1 = place0.other(sig)
        for place in (place0, place1):
            row = self.row(place)
            for slot in (0, 1):
                if entry_valid(row[slot]) and entry_sig(row[slot]) == sig:
                    return ("row", place, slot)
        for i, s in enumerate(self.stash):
            if s and s["path"] == path and entry_sig(s["entry"]) == sig and \
                    (not path or s["place"].bank == place0.bank):
                return ("stash", i)
        return None

    def lookup_key(self, path, sig, place0):
        """Entry and whether it came from the stash, for a lookup."""
        where = self.find(path, sig, place0)
        if where is None:
            return None, False
        if where[0] == "row":
            return self.row(where[1])[where[2]], False
        return self.stash[where[1]]["entry"], True

    def free_slot(self, place):
        row = self.row(place)
        for slot in (0, 1):
            if not entry_valid(row[slot]):
                return slot
        return None

    def drain(self):
        """Move stash entries whose buckets have room, in index order."""
        for i in range(STASH):
            s = self.stash[i]
            if not s:
                continue
            sig = entry_sig(s["entry"])
            for place in (s["place"], s["place"].other(sig)):
                slot = self.free_slot(place)
                if slot is not None:
                    # A later stash entry that could take the same slot makes the
                    # order of the drain matter; the generator avoids that case.
                    for j in range(i + 1, STASH):
                        t = self.stash[j]
                        if t and t["path"] == s["path"]:
                            tsig = entry_sig(t["entry"])
                            if place.key() in (t["place"].key(), t["place"].other(tsig).key()):
                                self.ambiguous_drain = True
                    self.row(place)[slot] = s["entry"]
                    self.touched.add(entry_sig(s["entry"]))
                    self.stash[i] = None
                    self.log.append(("drain", i, place, slot))
                    break

    def insert(self, path, sig, bucket, category, flags):
        """Insert or update. Returns (outcome, kick-outs, went to stash)."""
        self.drain()
        place0 = place_of_bucket(path, bucket)
        entry = make_entry(sig, category, flags)
        self.touched.add(sig)
        where = self.find(path, sig, place0)
        if where is not None:
            if where[0] == "row":
                self.row(where[1])[where[2]] = entry
            else:
                self.stash[where[1]]["entry"] = entry
            return OUT_UPDATED, 0, False
        place1 = place0.other(sig)
        for place in (place0, place1):
            slot = self.free_slot(place)
            if slot is not None:
                self.row(place)[slot] = entry
                return OUT_INSERTED, 0, False

        # Plan the kick-out path with reads alone
        moves = []
        visited = [place0.key()]
        place = place0
        step = 0
        while True:
            slot = step % 2
            victim = self.row(place)[slot]
            dest = place.other(entry_sig(victim))
            moves.append((place, slot, victim, dest))
            if self.free_slot(dest) is not None:
                end = "slot"
                break
            if len(moves) == KICK_LIMIT or dest.key() in visited:
                end = "stash"
                break
            visited.append(dest.key())
            place = dest
            step += 1

        if end == "stash":
            index = next((i for i in range(STASH) if not self.stash[i]), None)
            if index is None:
                return OUT_REFUSED, 0, False

        # Make the moves from the far end backwards
        last_place, last_slot, last_victim, last_dest = moves[-1]
        if end == "slot":
            self.row(last_dest)[self.free_slot(last_dest)] = last_victim
        else:
            self.stash[index] = {"path": path, "entry": last_victim, "place": last_dest}
        self.touched.update(entry_sig(m[2]) for m in moves)
        for k in range(len(moves) - 1, 0, -1):
            place_k, slot_k, _, _ = moves[k]
            self.row(place_k)[slot_k] = moves[k - 1][2]
        self.row(place0)[moves[0][1]] = entry
        self.log.append(("kick", [(m[0], m[1], entry_sig(m[2]), m[3]) for m in moves], end))
        return OUT_INSERTED, len(moves), end == "stash"

    def delete(self, path, sig, bucket):
        place0 = place_of_bucket(path, bucket)
        self.touched.add(sig)
        where = self.find(path, sig, place0)
        if where is None:
            outcome = OUT_NOT_FOUND
        else:
            if where[0] == "row":
                self.row(where[1])[where[2]] = 0
            else:
                self.stash[where[1]] = None
            outcome = OUT_DELETED
        self.drain()
        return outcome

    def read_row(self, path, bucket):
        row = self.row(place_of_bucket(path, bucket))
        return row[0] | (row[1] << 64)

    def command(self, op, path, sig, bucket, category=0, flags=0):
        """Carries out a command as the register file reports it. Returns the
        RESULT register value, and the row for a read row."""
        row = None
        self.touched = set()
        if op == 0:
            outcome, kicks, to_stash = self.insert(path, sig, bucket, category, flags)
            self.result_reg = outcome | (kicks << 4) | (int(to_stash) << 8)
        elif op == 1:
            self.result_reg = self.delete(path, sig, bucket)
        elif op == 2:
            row = self.read_row(path, bucket)
            self.row_reg = row
            self.result_reg = OUT_ROW
        else:
            raise ValueError("operation %d" % op)
        return self.result_reg, row

    # Lookup

    def lookup(self, req):
        """The 64-bit result of a request."""
        return self.lookup_detail(req)[0]

    def lookup_detail(self, req):
        """The result, and the signature of the domain winner or None."""
        error, name, labels, prefixes = normalize(req)
        result = req.tag
        if error:
            return result | (error << 44), None
        winner = None
        for m in range(1, labels + 1):
            key = domain_key(suffix(name, m))
            entry, from_stash = self.lookup_key(False, key["sig"], place_of_bucket(False, key["bucket0"]))
            if entry is None:
                continue
            if (entry_flags(entry) & FLAG_EXACT) and m != labels:
                continue
            winner = (m, key, entry, from_stash)
        kind = KIND_NONE
        category = 0
        depth = 0
        m = 0
        stash_bit = 0
        flags = 0
        if winner:
            m, key, entry, from_stash = winner
            kind = KIND_DOMAIN
            category = entry_category(entry)
            stash_bit = int(from_stash)
            flags = entry_flags(entry)
            if flags & FLAG_PATHS:
                for d, prefix in enumerate(prefixes, start=1):
                    pk = path_key(prefix, key["sig"], d)
                    pentry, _ = self.lookup_key(True, pk["sig"], Place(True, d - 1, pk["row0"]))
                    if pentry is not None:
                        kind = KIND_PATH
                        category = entry_category(pentry)
                        depth = d
        result |= category << 16
        result |= kind << 32
        result |= m << 34
        result |= depth << 40
        result |= stash_bit << 43
        result |= labels << 48
        result |= len(prefixes) << 54
        result |= flags << 57
        return result, (winner[1]["sig"] if winner else None)


def decode_result(r):
    return {"tag": r & 0xFFFF, "category": (r >> 16) & 0xFFFF, "kind": (r >> 32) & 3,
            "labels": (r >> 34) & 0x3F, "depth": (r >> 40) & 7, "stash": (r >> 43) & 1,
            "error": (r >> 44) & 0xF, "total": (r >> 48) & 0x3F,
            "segments": (r >> 54) & 7, "flags": (r >> 57) & 0xF, "zero": r >> 61}


# Worked example

def example():
    host = b"www.example.com"
    path = b"/news/sports/a.html"
    print("hostname %s, path %s" % (host.decode(), path.decode()))
    print()
    print("%-2s %-16s %-16s %-16s %-11s %-7s %-7s" %
          ("m", "suffix", "state s", "u", "sig", "bucket0", "bucket1"))
    keys = {}
    labels = len(labels_of(host))
    for m in range(1, labels + 1):
        text = suffix(host, m)
        k = domain_key(text)
        keys[m] = k
        print("%-2d %-16s %016x %016x %011x %x:%02x    %x:%02x" %
              (m, text.decode(), k["state"], k["u"], k["sig"], k["bucket0"] >> 8,
               k["bucket0"] & 0xFF, k["bucket1"] >> 8, k["bucket1"] & 0xFF))
    seed = keys[2]["sig"]
    print()
    print("path keys seeded with the signature of example.com (%011x)" % seed)
    print("%-2s %-20s %-16s %-16s %-11s %-4s %-4s %-4s" %
          ("d", "prefix", "state p", "v", "sig", "bank", "row0", "row1"))
    for d, prefix in enumerate(path_prefixes(path), start=1):
        pk = path_key(prefix, seed, d)
        print("%-2d %-20s %016x %016x %011x %-4d %02x   %02x" %
              (d, prefix.decode(), pk["state"], pk["v"], pk["sig"], pk["bank"],
               pk["row0"], pk["row1"]))

    # A table holding example.com with path rules and one path key
    model = UcmModel()
    k2 = keys[2]
    model.command(0, False, k2["sig"], k2["bucket0"], 0x0123, FLAG_PATHS)
    pk = path_key(path_prefixes(path)[1], seed, 2)
    model.command(0, True, pk["sig"], (1 << 8) | pk["row0"], 0x0456, 0)
    result = model.lookup(Request(b"WWW.Example.com", path, tag=0x00A5))
    print()
    print("with example.com (category 0123, paths) and /news/sports (category 0456)"
          " in the tables,")
    print("request tag 00a5 for WWW.Example.com%s gives %016x" % (path.decode(), result))
    print(" ".join("%s=%x" % kv for kv in decode_result(result).items()))


def main(argv):
    if len(argv) > 1 and argv[1] == "example":
        example()
        return 0
    if len(argv) > 1 and argv[1] == "key":
        for text in argv[2:]:
            k = domain_key(text.lower().encode())
            print("%s sig %011x bucket0 %03x bucket1 %03x" % (text, k["sig"], k["bucket0"], k["bucket1"]))
        return 0
    print("usage: ucm_model.py example | key NAME...", file=sys.stderr)
    return 2


if __name__ == "__main__":
    sys.exit(main(sys.argv))
