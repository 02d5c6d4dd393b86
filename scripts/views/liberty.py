"""Reading of a Liberty timing model and lookup in its tables."""

import bisect
import re

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class LibertyError(Exception):
    pass


class Group:
    def __init__(self, kind, names):
        self.kind = kind
        self.names = names
        self.attributes = {}
        self.complex = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    for match in TOKEN.finditer(text):
        yield match.group(0)


def unquote(word):
    return word[1:-1] if word.startswith('"') else word


def parse(text):
    stream = list(tokens(text))
    position = 0

    def statement(parent):
        nonlocal position
        name = stream[position]
        position += 1
        if stream[position] == ":":
            value = stream[position + 1]
            position += 2
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.attributes[name] = unquote(value)
            return
        if stream[position] != "(":
            raise LibertyError(f"unexpected '{stream[position]}' after '{name}'")
        position += 1
        arguments = []
        while stream[position] != ")":
            if stream[position] != ",":
                arguments.append(unquote(stream[position]))
            position += 1
        position += 1
        if position < len(stream) and stream[position] == "{":
            position += 1
            group = Group(name, arguments)
            while stream[position] != "}":
                statement(group)
            position += 1
            parent.groups.append(group)
        else:
            if position < len(stream) and stream[position] == ";":
                position += 1
            parent.complex.setdefault(name, []).append(arguments)

    root = Group("root", [])
    while position < len(stream):
        statement(root)
    libraries = root.children("library")
    if len(libraries) != 1:
        raise LibertyError(f"{len(libraries)} library groups")
    return libraries[0]


def numbers(text):
    return [float(value) for value in text.replace(",", " ").split()]


class Table:
    """A table of one or two variables, or a scalar."""

    def __init__(self, group, templates):
        template = group.names[0] if group.names else "scalar"
        rows = [numbers(row) for row in group.complex["values"][0]]
        if template == "scalar":
            self.variables, self.axes = [], []
        else:
            if template not in templates:
                raise LibertyError(f"table template {template} is not defined")
            variables, axes = templates[template]
            self.variables = list(variables)
            self.axes = [list(axis) for axis in axes]
            for index, key in enumerate(("index_1", "index_2")):
                if key in group.complex:
                    self.axes[index] = numbers(group.complex[key][0][0])
        self.values = rows
        shape = [len(axis) for axis in self.axes]
        if len(shape) == 0 and (len(rows) != 1 or len(rows[0]) != 1):
            raise LibertyError("a scalar table with more than one value")
        if len(shape) == 1 and sum(len(row) for row in rows) != shape[0]:
            raise LibertyError(f"a table of {shape[0]} points with {sum(len(row) for row in rows)} values")
        if len(shape) == 2 and (len(rows) != shape[0] or any(len(row) != shape[1] for row in rows)):
            raise LibertyError(f"a {shape[0]} by {shape[1]} table with rows of {[len(row) for row in rows]}")

    def value_at(self, i, j):
        if len(self.axes) == 1:
            return [value for row in self.values for value in row][i]
        return self.values[i][j]

    def lookup(self, point):
        """Value at the point (a dict of variable to value), and the bound of the interpolation error there."""
        if not self.axes:
            return self.values[0][0], 0.0
        coordinates = []
        for variable, axis in zip(self.variables, self.axes):
            if variable not in point:
                raise LibertyError(f"no value for the table variable {variable}")
            coordinates.append(cell_of(axis, point[variable]))
        if len(self.axes) == 1:
            (i, x), = coordinates
            axis = self.axes[0]
            column = [self.value_at(k, 0) for k in range(len(axis))]
            value = linear(axis, column, i, x)
            return value, curvature_bound(axis, column, i, x)
        (i, x), (j, y) = coordinates
        xs, ys = self.axes
        tx = (x - xs[i]) / (xs[i + 1] - xs[i])
        ty = (y - ys[j]) / (ys[j + 1] - ys[j])
        corners = [[self.value_at(i + a, j + b) for b in (0, 1)] for a in (0, 1)]
        value = ((1 - tx) * (1 - ty) * corners[0][0] + (1 - tx) * ty * corners[0][1]
                 + tx * (1 - ty) * corners[1][0] + tx * ty * corners[1][1])
        along_x = max(curvature_bound(xs, [self.value_at(k, j + b) for k in range(len(xs))], i, x) for b in (0, 1))
        along_y = max(curvature_bound(ys, [self.value_at(i + a, k) for k in range(len(ys))], j, y) for a in (0, 1))
        return value, along_x + along_y


def cell_of(axis, value):
    if len(axis) < 2:
        raise LibertyError("a table axis with fewer than two points")
    if value < axis[0] or value > axis[-1]:
        raise LibertyError(f"{value:.4g} lies outside the table's range {axis[0]:.4g} to {axis[-1]:.4g}")
    i = min(max(bisect.bisect_right(axis, value) - 1, 0), len(axis) - 2)
    return i, value


def linear(axis, values, i, x):
    t = (x - axis[i]) / (axis[i + 1] - axis[i])
    return values[i] + t * (values[i + 1] - values[i])


def curvature_bound(axis, values, i, x):
    """Bound of the linear interpolation error at x in [axis[i], axis[i+1]]. Where the arc's slope changes
    in one direction over the neighbouring points, as delay and constraint arcs do over slew and load, the
    slope inside the interval lies between those of its neighbours, which bounds the error from each side.
    Either side may hold an inflection, so the larger of the two bounds counts."""
    slope = (values[i + 1] - values[i]) / (axis[i + 1] - axis[i])
    bounds = []
    if i >= 1:
        left = (values[i] - values[i - 1]) / (axis[i] - axis[i - 1])
        bounds.append(abs(slope - left) * (x - axis[i]))
    if i + 2 < len(axis):
        right = (values[i + 2] - values[i + 1]) / (axis[i + 2] - axis[i + 1])
        bounds.append(abs(right - slope) * (axis[i + 1] - x))
    if not bounds:
        raise LibertyError("a table axis of two points gives no bound on its interpolation")
    return max(bounds)


def templates_of(library):
    templates = {}
    for group in library.children("lu_table_template"):
        variables = [group.attributes[key] for key in ("variable_1", "variable_2") if key in group.attributes]
        axes = [numbers(group.complex[key][0][0]) for key in ("index_1", "index_2") if key in group.complex]
        templates[group.names[0]] = (variables, axes)
    return templates


def arcs(path):
    """{(pin, related clock, kind, edge): Table}, kind one of setup, hold, late, early and edge rise or
    fall, and {pin: capacitance}."""
    library = parse(open(path).read())
    templates = templates_of(library)
    cells = library.children("cell")
    if len(cells) != 1:
        raise LibertyError(f"{path}: {len(cells)} cells, the model has one")
    found = {}
    capacitance = {}
    pins = list(cells[0].children("pin"))
    for bus in cells[0].children("bus"):
        pins.extend(bus.children("pin"))
    for pin in pins:
        capacitance[pin.names[0]] = float(pin.attributes.get("capacitance", "nan"))
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            related = timing.attributes.get("related_pin")
            if kind in ("setup_rising", "hold_rising"):
                names = {"rise_constraint": "rise", "fall_constraint": "fall"}
                kind = kind.split("_")[0]
            elif kind == "rising_edge":
                names = {"cell_rise": "rise", "cell_fall": "fall"}
                kind = "early" if "sdf_cond" in timing.attributes else "late"
            elif kind in ("min_pulse_width", "minimum_period", "min_clock_tree_path", "max_clock_tree_path"):
                continue
            else:
                raise LibertyError(f"{path}: pin {pin.names[0]} has an arc of type {kind}, which the check does not know")
            for table in timing.groups:
                if table.kind in names:
                    key = (pin.names[0], related, kind, names[table.kind])
                    if key in found:
                        raise LibertyError(f"{path}: two {kind} arcs of {pin.names[0]} from {related}")
                    found[key] = Table(table, templates)
    return found, capacitance


def time_unit(path):
    library = parse(open(path).read())
    return library.attributes.get("time_unit")
