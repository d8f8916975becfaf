"""IRQ_STATUS, IRQ_ENABLE and irq of the core registers, one clk cycle a step."""


class Interrupts:
    def __init__(self):
        self.reset()

    def reset(self):
        self.status = 0
        self.enable = 0
        self.irq = 0
        self.done_previous = 0
        self.waiting_previous = 0

    # one clock edge. done and waiting are the four clusters' bits in the
    # cycle that ends; clear and enable are the write that lands at the edge
    def step(self, done, waiting, other=0, clear=None, enable=None, in_reset=False):
        if in_reset:
            self.reset()
            return
        done_rose = (done & ~self.done_previous) != 0
        waiting_rose = (waiting & ~self.waiting_previous) != 0
        rising = (other & 0x7) | (done_rose << 3) | (waiting_rose << 4)
        irq = int((self.status & self.enable) != 0)
        status = self.status & ~clear & 0x1F if clear is not None else self.status
        self.status = status | rising
        if enable is not None:
            self.enable = enable & 0x1F
        self.irq = irq
        self.done_previous = done
        self.waiting_previous = waiting
