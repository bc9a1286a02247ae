# DEF sections as statements, read and written back

import os
import re

from layout_db import CheckError

SECTIONS = ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS", "NONDEFAULTRULES", "REGIONS",
            "GROUPS", "PROPERTYDEFINITIONS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES")
HEADER_KEYS = ("VERSION", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "UNITS", "DIEAREA", "ROW", "TRACKS", "GCELLGRID",
               "HISTORY", "TECHNOLOGY", "NAMESCASESENSITIVE")
NAME = re.compile(r"^-\s+(\S+)")


class DefText:
    """A DEF file as header lines and sections of ';'-terminated statements, in file order."""

    def __init__(self):
        self.path = ""
        self.items = []

    @classmethod
    def read(cls, path):
        if not os.path.isfile(path):
            raise CheckError(f"no DEF {path}")
        text = cls()
        text.path = path
        current = None
        pending = []
        ended = False
        with open(path) as source:
            for number, line in enumerate(source, 1):
                stripped = line.strip()
                if not stripped or stripped.startswith("#"):
                    continue
                if current is not None:
                    words = stripped.split(None, 2)
                    if words[0] == "END" and words[1:2] == [current[0]]:
                        if pending:
                            raise CheckError(f"{path}:{number}: statement without ';' before END {current[0]}")
                        if current[2] is not None and current[2] != len(current[1]):
                            raise CheckError(f"{path}: {current[0]} declares {current[2]} statements and holds "
                                             f"{len(current[1])}")
                        text.items.append(("section", current[0], current[1]))
                        current = None
                        continue
                    pending.append(stripped)
                    if stripped.endswith(";"):
                        current[1].append(" ".join(pending))
                        pending = []
                    continue
                key = stripped.split(None, 1)[0]
                if key in SECTIONS:
                    words = stripped.replace(";", " ").split()
                    current = (key, [], int(words[1]) if len(words) > 1 and words[1].isdigit() else None)
                elif key in HEADER_KEYS:
                    text.items.append(("line", key, stripped))
                elif stripped.split()[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                else:
                    raise CheckError(f"{path}:{number}: unread line: {stripped[:80]}")
        if current is not None:
            raise CheckError(f"{path}: section {current[0]} has no END")
        if not ended:
            raise CheckError(f"{path}: no END DESIGN")
        return text

    def section(self, name):
        for item in self.items:
            if item[0] == "section" and item[1] == name:
                return item[2]
        return None

    def lines(self, key):
        return [item[2] for item in self.items if item[0] == "line" and item[1] == key]

    def write(self, path):
        with open(path, "w") as out:
            for item in self.items:
                if item[0] == "line":
                    out.write(item[2] + "\n")
                    continue
                name, statements = item[1], item[2]
                if name in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "VIAS", "NONDEFAULTRULES", "BLOCKAGES",
                            "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES"):
                    out.write(f"{name} {len(statements)} ;\n")
                else:
                    out.write(f"{name}\n")
                for statement in statements:
                    out.write(f"    {statement}\n")
                out.write(f"END {name}\n")
            out.write("END DESIGN\n")


def statement_name(statement):
    match = NAME.match(statement)
    return match.group(1) if match else None
