"""Walkers over the DEF files that the own checks and reports read."""
import re


def lines(path, sections=("COMPONENTS", "SPECIALNETS")):
    """Yield (section, owner, words, line) for each non-empty line of a DEF.

    section is the name of the listed section that the line lies in, or None outside them; owner
    is the name of the component or net whose entry the line belongs to, or None.
    """
    section = None
    owner = None
    with open(path) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if section is None and words[0] in sections:
                section = words[0]
                continue
            if section is not None and words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                owner = None
                continue
            if section is not None and words[0] == "-" and len(words) > 1:
                owner = words[1]
            yield section, owner, words, line


class DefError(Exception):
    pass


def statements(path, sections=("COMPONENTS", "PINS", "NETS")):
    """Yield (section, words, number) for each statement of the listed sections of a DEF.

    Outside them every non-empty line comes alone, with section None. A statement runs to its
    closing ';' and number is its last line. A net's statement ends at its first property, and
    its routing is skipped.
    """
    section = None
    statement = []
    routing = False
    with open(path) as def_file:
        for number, line in enumerate(def_file, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in sections:
                    section = words[0]
                else:
                    yield None, words, number
                continue
            if words[:2] == ["END", section]:
                if statement or routing:
                    raise DefError(f"{path}:{number}: unfinished statement in {section}")
                section = None
                continue

            if section == "NETS":
                if routing:
                    routing = words[-1] != ";"
                    continue
                statement.extend(words)
                if "+" in words or words[-1] == ";":
                    cut = statement.index("+") if "+" in statement else len(statement) - 1
                    yield section, statement[:cut], number
                    routing = words[-1] != ";"
                    statement = []
                continue

            statement.extend(words)
            if words[-1] == ";":
                yield section, statement, number
                statement = []
    if section is not None:
        raise DefError(f"{path} ends inside {section}")


def net_connections(words, path, number):
    """Name and (owner, pin) pairs of a net statement from statements(), with escapes removed."""
    if words[0] != "-" or len(words) < 2:
        raise DefError(f"{path}:{number}: unreadable net: {' '.join(words[:6])}")
    name = words[1].replace("\\", "")
    body = " ".join(words[2:])
    connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", body)
    if body.count("(") != len(connections):
        raise DefError(f"{path}:{number}: unreadable connections of net {name}")
    return name, [(owner.replace("\\", ""), pin.replace("\\", "")) for owner, pin in connections]
