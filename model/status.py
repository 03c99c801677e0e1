STATUS_OFFSET = 0x00C
CNT_CTRL_OFFSET = 0x010
ALIGN_LOST_BIT = 11
CLEAR_COUNTERS_BIT = 0
CLEAR_ALIGN_LOST_BIT = 1


class AlignLost:
    """STATUS[11] on the bus clock, one call of cycle() per hclk cycle."""

    def __init__(self):
        self.aligned_last = 0
        self.align_lost = 0

    # the value that a read whose address phase falls in this cycle returns
    def next_value(self, aligned, cnt_ctrl_write=None):
        fall = self.aligned_last and not aligned
        clear = cnt_ctrl_write is not None and (cnt_ctrl_write >> CLEAR_ALIGN_LOST_BIT) & 1
        return int(bool(fall or (self.align_lost and not clear)))

    # aligned is STATUS[8] in this cycle; cnt_ctrl_write the data of a CNT_CTRL write in its data phase
    def cycle(self, aligned, cnt_ctrl_write=None, hresetn=1):
        value = self.next_value(aligned, cnt_ctrl_write)
        if not hresetn:
            self.aligned_last = 0
            self.align_lost = 0
            return 0
        self.aligned_last = int(bool(aligned))
        self.align_lost = value
        return value
