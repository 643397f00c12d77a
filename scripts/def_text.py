"""DEF text as the layout writes it: header, rows and the statements of chosen sections."""

import re


class DefError(Exception):
    pass


ORIENTS = ("N", "S", "E", "W", "FN", "FS", "FE", "FW")


def transform(orient, x, y):
    return {
        "N": (x, y), "S": (-x, -y), "W": (-y, x), "E": (y, -x),
        "FN": (-x, y), "FS": (x, -y), "FW": (-y, -x), "FE": (y, x),
    }[orient]


def place_rect(rect, orient, origin):
    x1, y1 = transform(orient, rect[0], rect[1])
    x2, y2 = transform(orient, rect[2], rect[3])
    return (min(x1, x2) + origin[0], min(y1, y2) + origin[1], max(x1, x2) + origin[0], max(y1, y2) + origin[1])


def read(path, sections):
    """Header items of the DEF, and every statement of the named sections as a list of tokens,
    handed to sections[name]. DEF separates every token by white space, parentheses included."""
    header = {"design": None, "units": None, "die": None, "rows": [], "counts": {}}
    section = None
    tokens = []
    try:
        handle = open(path)
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue

            if section is None:
                keyword = words[0]
                if keyword == "DESIGN":
                    header["design"] = words[1]
                elif keyword == "UNITS":
                    header["units"] = int(words[3])
                elif keyword == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    header["die"] = list(zip(numbers[0::2], numbers[1::2]))
                elif keyword == "ROW":
                    header["rows"].append(row(words))
                elif keyword == "PROPERTYDEFINITIONS":
                    section = keyword
                elif keyword != "END" and len(words) == 3 and words[2] == ";" and words[1].isdigit():
                    section = keyword
                    header["counts"][section] = int(words[1])
                continue

            if words[0] == "END" and len(words) == 2 and words[1] == section:
                if tokens:
                    raise DefError(f"{path}: unterminated statement at the end of {section}")
                section = None
                continue
            if section not in sections:
                continue
            for word in words:
                if word == ";":
                    sections[section](tokens)
                    tokens = []
                else:
                    tokens.append(word)
    if section is not None:
        raise DefError(f"{path}: section {section} has no END")
    if header["design"] is None or header["units"] is None or header["die"] is None:
        raise DefError(f"{path}: no DESIGN, UNITS or DIEAREA")
    return header


def row(words):
    # ROW name site x y orient DO nx BY ny STEP sx sy
    values = {"name": words[1], "site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
              "nx": 1, "ny": 1, "sx": 0, "sy": 0}
    if "DO" in words:
        at = words.index("DO")
        values["nx"], values["ny"] = int(words[at + 1]), int(words[at + 3])
    if "STEP" in words:
        at = words.index("STEP")
        values["sx"], values["sy"] = int(words[at + 1]), int(words[at + 2])
    return values


def core(rows):
    """Extent of the rows. DEF gives no site size, so a row ends one step past its last site and
    the row height is taken as the smallest pitch between rows."""
    if not rows:
        return None
    heights = sorted({one["y"] for one in rows})
    pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0)
    x1 = min(one["x"] for one in rows)
    y1 = min(one["y"] for one in rows)
    x2 = max(one["x"] + one["nx"] * one["sx"] for one in rows)
    y2 = max(one["y"] + max(one["ny"] * one["sy"], pitch) for one in rows)
    return (x1, y1, x2, y2)


def point(tokens, at, previous):
    """The point "( x y [extension] )" at tokens[at], a star repeating the previous coordinate."""
    if tokens[at] != "(":
        raise DefError(f"expected a point at '{' '.join(tokens[at:at + 4])}'")
    end = tokens.index(")", at)
    values = tokens[at + 1:end]
    x = previous[0] if values[0] == "*" else int(values[0])
    y = previous[1] if values[1] == "*" else int(values[1])
    return (x, y), values[2:], end + 1
