#!/usr/bin/env python3
"""Cut each net of a routed DEF from the pins that it has lost, keeping the rest of its wiring.

A pin that moved to another net is still under the old net's wiring. The vias onto it are removed, and
then every wire, via and patch of the lower layers that no longer leads anywhere, back to the point
where the branch met the rest of the net. Wiring on the layers above is never removed, so that those
layers keep their masks.
"""

import argparse
import re
import sys

from eco2_splice import NET_START

POINT = re.compile(r'\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)')
VIA_LAYERS = {'Via1': ('Metal1', 'Metal2'), 'Via2': ('Metal2', 'Metal3'), 'Via3': ('Metal3', 'Metal4'),
              'Via4': ('Metal4', 'Metal5'), 'TopVia1': ('Metal5', 'TopMetal1'), 'TopVia2': ('TopMetal1', 'TopMetal2')}
LEVEL = {'Metal1': 1, 'Metal2': 2, 'Metal3': 3, 'Metal4': 4, 'Metal5': 5, 'TopMetal1': 6, 'TopMetal2': 7}


class Item:
    """A routing item: a wire between two points, a via at a point, or a patch at a point"""

    def __init__(self, text):
        self.text = text
        words = text.split()
        self.layer = words[0]
        body, _, rect = text.partition('RECT')
        self.patch = bool(rect)
        self.points = []
        x = y = None
        for match in POINT.finditer(body):
            x = x if match.group(1) == '*' else int(match.group(1))
            y = y if match.group(2) == '*' else int(match.group(2))
            self.points.append((x, y))
        tail = body[body.rfind(')') + 1:].split()
        self.via = tail[0] if tail else None
        if self.via:
            self.via_layers = VIA_LAYERS[re.match(r'(TopVia\d|Via\d)', self.via).group(1)]
        if len(self.points) > 2 or (len(self.points) == 2 and self.via):
            raise ValueError(f'unread routing item: {text}')

    def level(self):
        return LEVEL[self.via_layers[1]] if self.via else LEVEL[self.layer]

    def ends(self):
        """(layer, point) of each end that must meet something"""
        if self.via:
            return [(layer, self.points[0]) for layer in self.via_layers]
        if self.patch:
            return [(self.layer, self.points[0])]
        return [(self.layer, point) for point in self.points]

    def touches(self, layer, point):
        if self.via:
            return point == self.points[0] and layer in self.via_layers
        if layer != self.layer:
            return False
        if len(self.points) == 1:
            return point == self.points[0]
        (x1, y1), (x2, y2) = self.points
        return min(x1, x2) <= point[0] <= max(x1, x2) and min(y1, y2) <= point[1] <= max(y1, y2)


def inside(point, box):
    return box[0] <= point[0] <= box[2] and box[1] <= point[1] <= box[3]


def prune(items, pin_boxes, top_level):
    """Remove the lower-layer items with an end that meets nothing, until none is left"""
    removed = []
    while True:
        dangling = None
        upper = [item for item in items if item.level() > top_level]
        for item in items:
            # a wire or patch under a via or wire of the layers above stays, so that their pads keep their area
            if item.level() > top_level or (not item.via and any(other.touches(layer, point) for other in upper
                                                                  for layer, point in item.ends())):
                continue
            for layer, point in item.ends():
                # a patch only widens what it lies on, so it joins nothing
                met = any(other is not item and not other.patch and other.touches(layer, point) for other in items)
                if not met and layer == 'Metal1':
                    met = any(inside(point, box) for box in pin_boxes)
                if not met and not item.via and not item.patch and len(item.points) == 2:
                    # a wire whose free end lies beyond a junction is shortened to the junction
                    far = [p for p in item.points if p != point][0]
                    joints = [p for other in items if other is not item for l, p in other.ends()
                              if l == layer and item.touches(l, p) and p != point]
                    if joints:
                        joint = max(joints, key=lambda p: abs(p[0] - far[0]) + abs(p[1] - far[1]))
                        if joint != far:
                            shortened = Item(f'{item.layer} ( {far[0]} {far[1]} ) ( {joint[0]} {joint[1]} )')
                            removed.append(f'{item.text} shortened to {shortened.text}')
                            items[items.index(item)] = shortened
                            dangling = 'again'
                            break
                if not met:
                    dangling = item
                    break
            if dangling:
                break
        if dangling is None:
            return removed
        if dangling != 'again':
            items.remove(dangling)
            removed.append(dangling.text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--def', dest='layout', required=True)
    parser.add_argument('--cuts', required=True, help='net, cell, pin and the lost pin box, tab-separated')
    parser.add_argument('--kept', required=True, help='net and the box of a pin that it keeps, tab-separated')
    parser.add_argument('--top-layer', required=True, help='highest layer whose wiring may be removed')
    parser.add_argument('--out', required=True)
    args = parser.parse_args()

    cuts = {}
    for line in open(args.cuts):
        if line.strip():
            net, cell, pin, box = line.rstrip('\n').split('\t')
            cuts.setdefault(net, []).append((f'{cell}/{pin}', [int(value) for value in box.split()]))
    kept = {}
    for line in open(args.kept):
        if line.strip():
            net, box = line.rstrip('\n').split('\t')
            kept.setdefault(net, []).append([int(value) for value in box.split()])
    top_level = LEVEL[args.top_layer]

    report = []
    done = set()
    inside_nets = False
    entry = None
    with open(args.layout) as layout, open(args.out, 'w') as out:
        for line in layout:
            if line.startswith('NETS '):
                inside_nets = True
            elif line.startswith('END NETS'):
                inside_nets = False
            if inside_nets and entry is None:
                match = NET_START.match(line)
                if match and match.group(1) in cuts:
                    entry = [match.group(1), []]
            if entry is None:
                out.write(line)
                continue
            entry[1].append(line)
            if not line.rstrip().endswith(';'):
                continue

            name, lines = entry
            entry = None
            head, _, routing = ''.join(lines).partition('+ ROUTED')
            if not routing:
                sys.exit(f'net {name} has no wiring to cut')
            items = [Item(text.strip()) for text in re.split(r'\bNEW\b', routing.rstrip().rstrip(';'))]

            # vias onto each lost pin
            for pin, box in cuts[name]:
                onto = [item for item in items if item.via and item.via_layers[0] == 'Metal1'
                        and inside(item.points[0], box)]
                if not onto:
                    sys.exit(f'net {name} has no via onto its lost pin {pin}')
                for item in onto:
                    items.remove(item)
                    report.append(f'{name}: via onto {pin} removed: {item.text}')
                done.add(name)
            for text in prune(items, kept.get(name, []), top_level):
                report.append(f'{name}: dangling, removed: {text}')
            if not items:
                report.append(f'{name}: no wiring left')
                out.write(head.rstrip() + ' ;\n')
            else:
                out.write(head.rstrip() + '\n      + ROUTED ' + '\n      NEW '.join(item.text for item in items) + ' ;\n')

    missing = sorted(set(cuts) - done)
    print('\n'.join(report))
    if missing:
        sys.exit('nets not found: ' + ', '.join(missing))


if __name__ == '__main__':
    main()
