LEVELS = 24
PUBLISHED_LEVELS = 5


class Side:
    """One side of one symbol's book: up to 24 levels best first and the floor."""

    def __init__(self, bid):
        self.bid = bid
        self.levels = []          # [price, quantity], best first
        self.floor = None

    def copy(self):
        other = Side(self.bid)
        other.levels = [list(level) for level in self.levels]
        other.floor = self.floor
        return other

    def better(self, a, b):
        return a > b if self.bid else a < b

    def beyond_floor(self, price):
        return self.floor is not None and not self.better(price, self.floor)

    def drop(self, price):
        if self.floor is None or self.better(price, self.floor):
            self.floor = price

    # OPERATIONS, each returning the counter names it moves

    def set(self, price, quantity):
        if self.beyond_floor(price):
            return ['SETS', 'REFUSED']
        for level in self.levels:
            if level[0] == price:
                level[1] = quantity
                return ['SETS']
        index = 0
        while index < len(self.levels) and self.better(self.levels[index][0], price):
            index += 1
        if index == LEVELS:
            self.drop(price)
            return ['SETS', 'DROPPED']
        self.levels.insert(index, [price, quantity])
        if len(self.levels) > LEVELS:
            self.drop(self.levels.pop()[0])
            return ['SETS', 'DROPPED']
        return ['SETS']

    def delete(self, price):
        for index, level in enumerate(self.levels):
            if level[0] == price:
                del self.levels[index]
                return ['DELETES']
        return ['DELETES', 'DELETE_ABSENT']

    def clear(self):
        self.levels = []
        self.floor = None

    # STATE

    @property
    def truncated(self):
        return self.floor is not None

    @property
    def short(self):
        return self.floor is not None and len(self.levels) < PUBLISHED_LEVELS

    def words(self):
        """The 25 row words as (price, quantity), floor word last."""
        row = [tuple(level) for level in self.levels]
        row += [(0, 0)] * (LEVELS - len(row))
        row.append((self.floor, 1) if self.floor is not None else (0, 0))
        return row

    def top(self):
        row = [tuple(level) for level in self.levels[:PUBLISHED_LEVELS]]
        return row + [(0, 0)] * (PUBLISHED_LEVELS - len(row))

    def best(self):
        return self.levels[0][0] if self.levels else None
