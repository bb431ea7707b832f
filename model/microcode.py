import re

WORDS = 256

OPERATIONS = ("NOP", "HALT", "STEP", "CAPTURE", "LOAD", "SUB", "ABS", "SHL",
              "CMPGT", "CMPLT", "STORE", "TRIM", "ALARM", "SET", "DEC", "NOP15")
OPCODE = {name: code for code, name in enumerate(OPERATIONS)}

CONDITIONS = ("NONE", "START", "CAPTURE_DONE", "CAPTURE_FAULT", "FFT_DONE", "ANALYSIS_DONE",
              "FAIL", "LOOP_ZERO", "TIMER_ZERO", "ALWAYS", "NEVER")
CONDITION_CODE = {name: code for code, name in enumerate(CONDITIONS)}

SOURCES = ("TONE_POWER", "TONE_PHASE", "SPUR_POWER", "SPUR_BIN", "NOISE", "EXPONENT",
           "EXPECTED_PHASE", "TONE_BIN", "LIMIT", "IMM", "RESULT", "ZERO")
SOURCE_CODE = {name: code for code, name in enumerate(SOURCES)}

SET_TARGETS = {"LOOP": 0, "TIMER": 1, "PTR": 2, "FAIL": 3}
SET_WIDTH = {"LOOP": 8, "TIMER": 16, "PTR": 8, "FAIL": 0}

# name: (lowest bit, width)
FIELDS = {
    "B": (0, 8),
    "X": (8, 4),
    "OP": (12, 4),
    "CH": (16, 2),
    "SRC": (18, 4),
    "SH": (22, 6),
    "ADR": (28, 8),
    "IND": (36, 1),
    "IMM": (37, 27),
}
FIELD_ORDER = ("X", "B", "CH", "SRC", "SH", "ADR", "IND", "IMM")

ADDRESSED_OPERATIONS = ("STEP", "STORE")
OPERAND_OPERATIONS = ("LOAD", "SUB", "CMPGT", "CMPLT")


class AssemblyError(Exception):
    pass


def field(word, name):
    low, width = FIELDS[name]
    return (word >> low) & ((1 << width) - 1)


def decode(word):
    return {name: field(word, name) for name in FIELDS}


def encode(values):
    word = 0
    for name, value in values.items():
        low, width = FIELDS[name]
        if not 0 <= value < 1 << width:
            raise AssemblyError("%s=%d does not fit in %d bits" % (name, value, width))
        word |= value << low
    return word


# ASSEMBLER
def _evaluate(text, symbols, line_number):
    total = 0
    for sign, term in re.findall(r"([+-]?)\s*([A-Za-z_][A-Za-z0-9_]*|0[xX][0-9a-fA-F]+|\d+)", text):
        if re.match(r"[A-Za-z_]", term):
            if term not in symbols:
                raise AssemblyError("line %d: unknown symbol %s" % (line_number, term))
            value = symbols[term]
        else:
            value = int(term, 0)
        total += -value if sign == "-" else value
    if not re.fullmatch(r"\s*[+-]?\s*[A-Za-z0-9_]+(\s*[+-]\s*[A-Za-z0-9_]+)*\s*", text):
        raise AssemblyError("line %d: bad expression %r" % (line_number, text))
    return total


def _split_line(raw):
    text = re.split(r";|//", raw, maxsplit=1)[0].strip()
    label = None
    match = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s*:(.*)", text)
    if match:
        label = match.group(1)
        text = match.group(2).strip()
    return label, text


def assemble(source, strict=True):
    """Returns a list of 256 microwords (unused words 0)."""
    lines = source.splitlines()
    symbols = {}
    statements = []

    # PASS 1, ADDRESSES
    address = 0
    for number, raw in enumerate(lines, 1):
        label, text = _split_line(raw)
        if label:
            if label in symbols:
                raise AssemblyError("line %d: %s defined twice" % (number, label))
            symbols[label] = address
        if not text:
            continue
        parts = text.split(None, 1)
        keyword = parts[0].upper()
        rest = parts[1] if len(parts) > 1 else ""
        if keyword == ".ORG":
            address = _evaluate(rest, symbols, number)
            continue
        if keyword == ".EQU":
            name, value = rest.replace(",", " ").split(None, 1)
            symbols[name] = _evaluate(value, symbols, number)
            continue
        if keyword not in OPCODE:
            raise AssemblyError("line %d: unknown operation %s" % (number, parts[0]))
        if not 0 <= address < WORDS:
            raise AssemblyError("line %d: address %d outside the microprogram RAM" % (number, address))
        statements.append((number, address, keyword, rest))
        address += 1

    # PASS 2, ENCODING
    image = [0] * WORDS
    used = set()
    for number, address, keyword, rest in statements:
        if address in used:
            raise AssemblyError("line %d: address %d used twice" % (number, address))
        used.add(address)
        values = {"OP": OPCODE[keyword]}
        for item in re.split(r"[\s,]+", rest.strip()):
            if not item:
                continue
            if "=" not in item:
                raise AssemblyError("line %d: expected FIELD=VALUE, got %s" % (number, item))
            name, text = item.split("=", 1)
            name = name.upper()
            if keyword == "SET" and name in SET_TARGETS:
                if "IMM" in values:
                    raise AssemblyError("line %d: SET takes one target" % number)
                value = _evaluate(text, symbols, number)
                limit = 1 << SET_WIDTH[name]
                if not 0 <= value < max(limit, 1):
                    raise AssemblyError("line %d: %s=%d out of range" % (number, name, value))
                values["IMM"] = (SET_TARGETS[name] << 24) | value
                continue
            if name not in FIELDS or name == "OP":
                raise AssemblyError("line %d: unknown field %s" % (number, name))
            if name in values:
                raise AssemblyError("line %d: field %s given twice" % (number, name))
            if name == "X" and text.upper() in CONDITION_CODE:
                values[name] = CONDITION_CODE[text.upper()]
            elif name == "SRC" and text.upper() in SOURCE_CODE:
                values[name] = SOURCE_CODE[text.upper()]
            else:
                values[name] = _evaluate(text, symbols, number)
        if "B" not in values:
            # A conditional word without a target waits on itself.
            values["B"] = address if values.get("X", 0) else (address + 1) % WORDS
        if strict:
            _check(values, keyword, number)
        try:
            image[address] = encode(values)
        except AssemblyError as error:
            raise AssemblyError("line %d: %s" % (number, error))
    return image


def _check(values, keyword, number):
    if keyword == "SET" and "IMM" not in values:
        raise AssemblyError("line %d: SET needs LOOP=, TIMER=, PTR=, FAIL= or IMM=" % number)
    if values.get("IND"):
        source = values.get("SRC", 0)
        addressed = keyword in ADDRESSED_OPERATIONS or (
            keyword in OPERAND_OPERATIONS and source in (SOURCE_CODE["LIMIT"], SOURCE_CODE["RESULT"]))
        if not addressed:
            raise AssemblyError("line %d: IND on a word that uses no address" % number)


# DISASSEMBLER
def disassemble_word(word):
    values = decode(word)
    parts = [OPERATIONS[values["OP"]]]
    for name in FIELD_ORDER:
        value = values[name]
        if value == 0 and name != "B" and not (name == "IMM" and values["OP"] == OPCODE["SET"]):
            continue
        if name == "X" and value < len(CONDITIONS):
            parts.append("X=" + CONDITIONS[value])
        elif name == "SRC" and value < len(SOURCES):
            parts.append("SRC=" + SOURCES[value])
        elif name == "IMM":
            parts.append("IMM=0x%X" % value)
        else:
            parts.append("%s=%d" % (name, value))
    return " ".join(parts)


def disassemble(image):
    lines = []
    for address, word in enumerate(image):
        if word:
            lines.append(".org %d" % address)
            lines.append("    " + disassemble_word(word))
    return "\n".join(lines) + "\n"
