"""Every entry of the RTL's and the model's LDPC base matrices against IEEE Std 802.11-2012, Annex F."""

import argparse
import importlib.util
import re
import sys

CODES = [(n, rate) for n in (648, 1296, 1944) for rate in ("1/2", "2/3", "3/4", "5/6")]
LAYERS = {"1/2": 12, "2/3": 8, "3/4": 6, "5/6": 4}
COLUMNS = 24
NONE_RTL = 127


def read_table(path):
    """The standard's matrices: {(n, rate): [[shift or None] * 24] * layers}."""
    tables = {}
    current = None
    for number, line in enumerate(open(path), start=1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        words = text.split()
        if words[0] == "code":
            if len(words) != 3 or not words[1].isdigit():
                raise ValueError("%s:%d: unreadable code line" % (path, number))
            current = (int(words[1]), words[2])
            if current not in CODES or current in tables:
                raise ValueError("%s:%d: unknown or repeated code %s" % (path, number, current))
            tables[current] = []
            continue
        if current is None or len(words) != COLUMNS or not all(w == "-" or w.isdigit() for w in words):
            raise ValueError("%s:%d: unreadable row" % (path, number))
        tables[current].append([None if w == "-" else int(w) for w in words])
    return tables


RTL_CODE = re.compile(r"^\s*4'd(\d+):\s*$")
RTL_ROW = re.compile(r"^\s*4'd(\d+):\s*return\s*\{(.*)\};\s*$")
RTL_ENTRY = re.compile(r"^(?:NONE|7'd(\d+))$")
RTL_DEFAULT = re.compile(r"^(?:default:)?\s*(?:return\s*\{24\{NONE\}\};)?$")


def read_rtl(path):
    """The RTL's matrices, from the case statements of base_row(), in the order of CODES."""
    tables = {}
    inside = False
    code = None
    for number, line in enumerate(open(path), start=1):
        if "function automatic row_t base_row" in line:
            inside = True
            continue
        if not inside:
            continue
        if "endfunction" in line:
            break
        text = line.strip()
        if not text or text.startswith("//") or text.startswith("case") or text.startswith("endcase") \
                or RTL_DEFAULT.match(text):
            continue
        match = RTL_CODE.match(line)
        if match:
            code = int(match.group(1))
            if code >= len(CODES) or CODES[code] in tables:
                raise ValueError("%s:%d: unknown or repeated code %d" % (path, number, code))
            tables[CODES[code]] = []
            continue
        match = RTL_ROW.match(line)
        if not match or code is None:
            raise ValueError("%s:%d: unreadable line in base_row" % (path, number))
        layer = int(match.group(1))
        if layer != len(tables[CODES[code]]):
            raise ValueError("%s:%d: layer %d out of order" % (path, number, layer))
        row = []
        for entry in match.group(2).split(","):
            parsed = RTL_ENTRY.match(entry.strip())
            if not parsed:
                raise ValueError("%s:%d: unreadable entry '%s'" % (path, number, entry.strip()))
            value = None if parsed.group(1) is None else int(parsed.group(1))
            if value == NONE_RTL:
                raise ValueError("%s:%d: shift 127 is the zero-block mark" % (path, number))
            row.append(value)
        if len(row) != COLUMNS:
            raise ValueError("%s:%d: %d entries, not %d" % (path, number, len(row), COLUMNS))
        tables[CODES[code]].append(row)
    if not inside:
        raise ValueError("%s: no base_row function" % path)
    return tables


def read_model(path):
    spec = importlib.util.spec_from_file_location("annex_f_model", path)
    module = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(module)
    tables = {}
    for key, rows in module.BASE_MATRICES.items():
        tables[key] = [[None if value < 0 else int(value) for value in row] for row in rows]
    return tables


def compare(name, standard, other):
    """Lines describing every difference of one copy from the standard; empty when equal."""
    problems = []
    for key in CODES:
        if key not in other:
            problems.append("%s: code N = %d rate %s missing" % (name, key[0], key[1]))
            continue
        rows = other[key]
        if len(rows) != len(standard[key]):
            problems.append("%s: N = %d rate %s has %d layers, the standard %d"
                            % (name, key[0], key[1], len(rows), len(standard[key])))
            continue
        for layer, (own, given) in enumerate(zip(rows, standard[key])):
            if len(own) != COLUMNS:
                problems.append("%s: N = %d rate %s layer %d has %d entries" % (name, key[0], key[1], layer, len(own)))
                continue
            for column, (a, b) in enumerate(zip(own, given)):
                if a != b:
                    problems.append("%s: N = %d rate %s layer %d column block %d: %s, the standard %s"
                                    % (name, key[0], key[1], layer, column, "-" if a is None else a,
                                       "-" if b is None else b))
    for key in other:
        if key not in CODES:
            problems.append("%s: unknown code %s" % (name, key))
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--table", default="tests/fixtures/annex_f_base_matrices.txt")
    parser.add_argument("--rtl", default="rtl/cdec_layer_seq.sv")
    parser.add_argument("--model", default="model/ldpc.py")
    arguments = parser.parse_args()
    try:
        standard = read_table(arguments.table)
        for key in CODES:
            if key not in standard or len(standard[key]) != LAYERS[key[1]]:
                raise ValueError("%s: N = %d rate %s missing or short" % (arguments.table, key[0], key[1]))
        copies = {"rtl": read_rtl(arguments.rtl), "model": read_model(arguments.model)}
    except (OSError, ValueError, AttributeError, SyntaxError) as error:
        print("ANNEX-F FAIL: %s" % error)
        return 1
    failed = False
    for name, tables in copies.items():
        problems = compare(name, standard, tables)
        entries = sum(len(row) for key in CODES for row in standard[key])
        print("%s: %d codes, %d entries compared, %d differ" % (name, len(CODES), entries, len(problems)))
        for line in problems:
            print("  " + line)
        failed = failed or bool(problems)
    print("ANNEX-F FAIL" if failed else "ANNEX-F PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
