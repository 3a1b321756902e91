"""Bit-exact model of the search path: sample stage, combining, peak list and fine timing."""

ANT = 4
HYPS = 5
SEQS = 3
METRIC_W = 16
CMETRIC_W = 18
SCOUNT_MASK = (1 << 24) - 1
LIST_SIZE = 8
SLOT_SPAN = 17
COUNT_MAX = 0xFFFF


# Sample stage

def sample_stage(valid_cycles, samples=None, reset_end=0):
    """Group per-antenna valids into sample slots.

    valid_cycles[a] is the sorted list of port cycles in which antenna a
    drives its valid, samples[a] the matching 28-bit words (defaults to the
    index of the valid). A valid before reset_end is lost in reset.
    Returns (slots, miss_count): slots is a list of (strobe_cycle, words)
    with a zero word for every antenna that missed the slot.
    """
    if samples is None:
        samples = [list(range(len(cycles))) for cycles in valid_cycles]
    arrivals = {}
    for antenna, cycles in enumerate(valid_cycles):
        for index, cycle in enumerate(cycles):
            if cycle >= reset_end:
                arrivals.setdefault(cycle, []).append((antenna, samples[antenna][index]))

    slots = []
    miss_count = [0] * ANT
    if not arrivals:
        return slots, miss_count

    slot_open = False
    start = 0
    words = [0] * ANT
    got = [False] * ANT
    last = max(arrivals)
    for cycle in range(min(arrivals), last + SLOT_SPAN + 2):
        valids = arrivals.get(cycle, [])
        if not slot_open and valids:
            slot_open = True
            start = cycle
            words = [0] * ANT
            got = [False] * ANT
        if not slot_open:
            continue

        for antenna, word in valids:
            if got[antenna]:
                miss_count[antenna] = min(miss_count[antenna] + 1, COUNT_MAX)
            else:
                got[antenna] = True
                words[antenna] = word

        if all(got) or cycle == start + SLOT_SPAN:
            for antenna in range(ANT):
                if not got[antenna]:
                    miss_count[antenna] = min(miss_count[antenna] + 1, COUNT_MAX)
            slots.append((cycle + 3, list(words)))
            slot_open = False

    return slots, miss_count


def antenna_streams(slots):
    """Per-antenna sample lists in strobe order, as the partitions see them."""
    return [[words[antenna] for _, words in slots] for antenna in range(ANT)]


# Combining

def combine(streams):
    """Add the four partitions' metric records, tags from antenna 0.

    streams[a] is a list of (pos, seq, metrics[5]); all four have the same
    length and order because the partitions run in lockstep.
    """
    combined = []
    for records in zip(*streams):
        pos, seq, _ = records[0]
        sums = [sum(record[2][h] for record in records) for h in range(HYPS)]
        combined.append((pos, seq, sums))
    return combined


def best_hypothesis(values):
    """Largest metric over the hypotheses, ties to the lower index."""
    best = 0
    for h in range(1, HYPS):
        if values[h] > values[best]:
            best = h
    return values[best], best


# Fine timing

# C_q for q = 1..8: the test 1024 (side - other) >= C_q metric, where side and other are the larger and the smaller
# neighbour. For a main lobe of sinc^2 at offset d, (side - other) / metric is 4 d^3 / (1 - d^2)^2. A floor that the
# other cells of a site lay under both neighbours cancels in the difference, and only the part in which the two
# floors differ remains. Each C_q lies inside two bounds: a cell alone reads within 2/16 of its offset (offsets below
# 0.124 of a sample read 0), and a difference between the floors of up to 1.5% of the metric moves the reading by no
# more than 2/16. Between samples, with other cells of a site present, the reading has no such bound. Each C_q is a
# sum of at most two powers of two.
FRACTION_STEPS = (8, 24, 48, 80, 136, 256, 384, 640)


def fine_timing(metric, m_minus, m_plus):
    """Peak offset in 1/16 sample, -8 to +8: the largest q with 1024 (side - other) >= C_q metric, signed toward the
    larger neighbour."""
    if m_minus == m_plus:
        return 0
    difference = abs(m_plus - m_minus)
    size = 0
    for q, step in enumerate(FRACTION_STEPS, 1):
        if 1024 * difference >= step * metric:
            size = q
    return size if m_plus > m_minus else -size


# Peak list

class Entry:
    __slots__ = ("metric", "pos", "seq", "hyp", "m_minus", "m_plus", "frac")

    def __init__(self, metric, pos, seq, hyp, m_minus, m_plus):
        self.metric = metric
        self.pos = pos
        self.seq = seq
        self.hyp = hyp
        self.m_minus = m_minus
        self.m_plus = m_plus
        self.frac = 0

    def as_tuple(self):
        return (self.metric, self.pos, self.seq, self.hyp, self.m_minus, self.m_plus, self.frac)

    def __repr__(self):
        return "Entry%r" % (self.as_tuple(),)


class PeakSearch:
    """Local-maximum search, sorted live list, window and copy rule."""

    def __init__(self, threshold, window):
        self.threshold = threshold
        self.window = window
        self.history = [[None] * 4 for _ in range(SEQS)]
        self.next_pos = [None] * SEQS
        self.window_fill = 0
        self.previous_seq = None
        self.live = []
        self.copy = []
        self.list_done = True
        self.drop_count = 0
        self.copies = []
        self.candidates = []

    def record(self, pos, seq, values):
        batch_start = self.previous_seq == 2 and seq == 0
        close = batch_start and self.window_fill >= self.window
        if seq == 0:
            self.window_fill = 1 if close else min(self.window_fill + 1, SCOUNT_MASK)
        self.previous_seq = seq

        metric, hyp = best_hypothesis(values)
        if self.next_pos[seq] != pos:
            self.history[seq] = [None] * 4
        history = self.history[seq]
        candidate = self._evaluate(pos, seq, metric, history)
        self.history[seq] = [(metric, hyp)] + history[:3]
        self.next_pos[seq] = (pos + 1) & SCOUNT_MASK

        if close:
            self._close()
        if candidate is not None:
            self.candidates.append(candidate)
            self._insert(candidate)

    def done(self):
        """The secondary step has processed every entry of the copy."""
        self.list_done = True

    def restart(self):
        """search_en low: live list, neighbour history and window count clear, the copy stays."""
        self.history = [[None] * 4 for _ in range(SEQS)]
        self.next_pos = [None] * SEQS
        self.window_fill = 0
        self.previous_seq = None
        self.live = []

    def clear_counts(self):
        self.drop_count = 0

    def _evaluate(self, pos, seq, metric, history):
        center = history[1]
        if center is None:
            return None

        def value(slot):
            return 0 if slot is None else slot[0]

        m_center, hyp = center
        m_plus = value(history[0])
        m_minus = value(history[2])
        m_minus2 = value(history[3])
        listed = (m_center >= self.threshold
                  and m_center > m_minus
                  and m_center > m_minus2
                  and m_center >= m_plus
                  and m_center >= metric)
        if not listed:
            return None
        return Entry(m_center, (pos - 2) & SCOUNT_MASK, seq, hyp, m_minus, m_plus)

    def _insert(self, entry):
        for index, old in enumerate(self.live):
            if entry.metric > old.metric:
                self.live.insert(index, entry)
                del self.live[LIST_SIZE:]
                return
        if len(self.live) < LIST_SIZE:
            self.live.append(entry)

    def _close(self):
        if self.live:
            if self.list_done:
                self.copy = self.live
                for entry in self.copy:
                    entry.frac = fine_timing(entry.metric, entry.m_minus, entry.m_plus)
                self.copies.append([entry.as_tuple() for entry in self.copy])
                self.list_done = False
            else:
                self.drop_count = min(self.drop_count + 1, COUNT_MAX)
        self.live = []


def peak_search(events, threshold, window):
    """Run the peak search over events in stream order.

    An event is ("rec", pos, seq, values) for one combined record or
    ("done",) when the secondary step finishes the current copy, ("restart",) for a
    pause of search_en and ("clear",) for count_clear.
    """
    search = PeakSearch(threshold, window)
    for event in events:
        if event[0] == "rec":
            search.record(event[1], event[2], event[3])
        elif event[0] == "done":
            search.done()
        elif event[0] == "restart":
            search.restart()
        elif event[0] == "clear":
            search.clear_counts()
    return search
