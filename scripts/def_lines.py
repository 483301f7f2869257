"""Line walker for the DEF files that the feed-point scripts read."""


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
