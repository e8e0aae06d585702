# ===========================================================================
# stim.py  Reader and writer of the stim.txt command file
# ===========================================================================

import re

# command name and the kinds of its arguments
GRAMMAR = {
    "n0":            ("num",),
    "count":         ("num",),
    "eye":           ("num", "num", "num", "num"),
    "drift":         ("snum",),
    "latency":       ("num", "snum"),
    "absent":        ("num",),
    "write":         ("num", "num"),
    "commit":        (),
    "run":           ("num",),
    "read":          ("num", "num", "num?"),
    "expect_status": ("num", "num", "num?"),
    "reads":         ("len+",),
    "pings":         ("num",),
    "burst":         ("num", "num"),
    "data":          ("word+",),
    "drain":         ("irq", "num", "num"),
}
TIMED = {
    "write":         ("num", "num", "offset?"),
    "commit":        (),
    "reset":         ("domain", "hold?", "offset?"),
    "settle":        (),
    "release":       ("target", "num?"),
    "unlock":        ("num", "hold?"),
    "reconfigure":   ("hold?",),
    "read":          ("num", "num", "num?"),
    "expect_status": ("num", "num", "num?"),
    "queue":         ("num",),
    "burst":         ("num", "num"),
    "wait":          ("num", "num", "num", "num"),
    "stall":         ("num",),
    "irq_n":         ("num",),
}
FAULTS = {
    "crc":    ("num", "num"),
    "check":  ("num", "num", "num", "num"),
    "silent": ("num", "num", "num"),
    "clock":  ("num", "num", "num"),
    "seq":    ("num", "num", "num", "num", "snum"),
}
DOMAINS = ("dp", "est", "dl", "host")
RELEASES = DOMAINS + ("pll", "ctl", "card")


class StimError(Exception):
    pass


def _number(text, signed=False):
    pattern = r"[+-]?" if signed else ""
    if re.fullmatch(pattern + r"0[xX][0-9a-fA-F]+", text):
        return int(text, 16)
    if re.fullmatch(pattern + r"[0-9]+", text):
        return int(text, 10)
    if signed and re.fullmatch(pattern + r"[0-9]+\.[0-9]+", text):
        return float(text)
    raise StimError("bad number %r" % text)


def _arguments(kinds, words, line_number):
    if kinds and kinds[-1] == "len+":
        if not words:
            raise StimError("line %d: reads needs at least one length" % line_number)
        out = []
        for word in words:
            if word[:1] in "cC":
                out.append(("cut", _number(word[1:])))
            else:
                out.append(("full", _number(word)))
        return out
    if kinds and kinds[-1] == "word+":
        if not words or not all(re.fullmatch(r"[0-9a-fA-F]{8}", word) for word in words):
            raise StimError("line %d: data needs words of 8 hex digits" % line_number)
        return [int(word, 16) for word in words]
    if kinds == ("snum",):
        kinds = ("num", "snum")
    required = len([k for k in kinds if not k.endswith("?")])
    if not required <= len(words) <= len(kinds):
        raise StimError("line %d: expected %d arguments, got %d"
                        % (line_number, len(kinds), len(words)))
    if kinds == TIMED["reset"] and len(words) == 2 and words[1][:1] == "+":
        kinds = ("domain", "offset")
    out = []
    for kind, word in zip(kinds, words):
        kind = kind.rstrip("?")
        if kind == "domain":
            if word not in DOMAINS:
                raise StimError("line %d: unknown domain %r" % (line_number, word))
            out.append(word)
        elif kind == "target":
            if word not in RELEASES:
                raise StimError("line %d: unknown release %r" % (line_number, word))
            out.append(word)
        elif kind in ("hold", "irq"):
            if word != kind:
                raise StimError("line %d: expected %r, got %r" % (line_number, kind, word))
            out.append(word)
        elif kind == "offset":
            if word[:1] != "+":
                raise StimError("line %d: expected '+PS', got %r" % (line_number, word))
            out.append(_number(word[1:]))
        else:
            out.append(_number(word, signed=(kind == "snum")))
    return out


def parse(text):
    """Commands of a stim file as (name, arguments) or ("at", n, name, arguments).

    The data lines of a burst are appended to the burst's arguments.
    """
    commands = []
    burst = None
    for line_number, raw in enumerate(text.splitlines(), 1):
        line = raw.split("#", 1)[0].strip()
        if not line:
            continue
        words = line.split()
        name, rest = words[0], words[1:]
        if burst is not None and name != "data":
            raise StimError("line %d: the burst before it lacks data words" % line_number)
        if name == "data":
            if burst is None:
                raise StimError("line %d: data without a burst" % line_number)
            burst[-1].extend(_arguments(GRAMMAR["data"], rest, line_number))
            if len(burst[-1]) > burst[-2]:
                raise StimError("line %d: more data words than the burst reads" % line_number)
            if len(burst[-1]) == burst[-2]:
                burst = None
            continue
        if name == "at":
            if len(rest) < 2:
                raise StimError("line %d: incomplete at command" % line_number)
            n = _number(rest[0])
            timed = rest[1]
            if timed not in TIMED:
                raise StimError("line %d: unknown timed command %r" % (line_number, timed))
            commands.append(("at", n, timed, _arguments(TIMED[timed], rest[2:], line_number)))
        elif name == "fault":
            if not rest or rest[0] not in FAULTS:
                raise StimError("line %d: unknown fault %r" % (line_number, " ".join(rest)))
            commands.append(("fault", rest[0], _arguments(FAULTS[rest[0]], rest[1:], line_number)))
        elif name in GRAMMAR:
            commands.append((name, _arguments(GRAMMAR[name], rest, line_number)))
        else:
            raise StimError("line %d: unknown command %r" % (line_number, name))

        # a burst collects its data lines in a list after its count
        if (rest[1] if name == "at" else name) == "burst":
            arguments = commands[-1][-1]
            burst = [arguments[1], []]
            arguments.append(burst[1])
    if burst is not None:
        raise StimError("the last burst lacks data words")
    return commands


def format_number(value):
    return "0x%08X" % value
