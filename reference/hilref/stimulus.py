# Gate stimulus reader

TITLE = "# aventurine stimulus 1"
TICKS_PER_STEP = 150


class StimulusError(Exception):
    pass


class Stimulus:
    def __init__(self, edges):
        self.edges = edges

    def level_at(self, tick):
        level = 0
        for edge_tick, edge_level in self.edges:
            if edge_tick > tick:
                break
            level = edge_level
        return level


def parse(text, filename="stimulus"):
    lines = text.splitlines()
    if not lines or lines[0].strip() != TITLE:
        raise StimulusError(f"{filename}:1: first line must be '{TITLE}'")
    edges = []
    for number, raw in enumerate(lines[1:], start=2):
        body = raw.strip()
        if not body or body.startswith("#"):
            continue
        fields = body.split()
        if len(fields) != 2:
            raise StimulusError(f"{filename}:{number}: expected 'tick level', got '{body}'")
        try:
            tick = int(fields[0], 10)
            level = int(fields[1], 16)
        except ValueError:
            raise StimulusError(f"{filename}:{number}: cannot read '{body}'") from None
        if tick < 0 or not 0 <= level <= 0xFFFFFFFF:
            raise StimulusError(f"{filename}:{number}: tick or level out of range in '{body}'")
        if edges and tick <= edges[-1][0]:
            raise StimulusError(f"{filename}:{number}: tick {tick} does not increase")
        edges.append((tick, level))
    return Stimulus(edges)


def load(path):
    with open(path) as handle:
        return parse(handle.read(), str(path))

