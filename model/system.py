# ============================================================================
#  system.py
#  Whole-subsystem reference model, one step per core cycle
# ============================================================================

from collections import deque

from model.partition import Subcarrier
from model.spine import DEGENERATE_STATUS, SUBCARRIERS, Spine, fit, signed16

__all__ = ["System", "fit"]

ID_VALUE = 0x46410001
SYNC_STAGES = 2
HOST_RETURN_CYCLES = 3

ADDR_ID = 0x00
ADDR_WINDOW_START = 0x01
ADDR_STATUS = 0x02
ADDR_RESULT_COUNT = 0x03
ADDR_DISPERSION = 0x04
ADDR_FREQ_OFFSET = 0x05
ADDR_FREQ0 = 0x08
HELD_STATUS = 1 << 11


class System:
    """Eight partitions, the transport registers, the spine and its registers.

    step() is called once per core cycle with the word on each subcarrier
    input and the level of the gated core reset pin (core_rst_n AND lock, or
    core_rst_n alone in bypass) in that cycle. It returns the south outputs in
    the cycle in which south_valid is high.

    Register accesses are queued with write() and read(). A built-in host
    drives the request level at the core synchronizer input in core cycles:
    the core performs the access at the end of the second cycle in which it
    samples the level out of reset, so a write presented in cycle n is seen by
    the core logic from cycle n + 3. The level stays high until the
    acknowledge has been back at the host for HOST_RETURN_CYCLES, so a core
    reset in that span repeats the access after the reset, as the hardware
    does. Completed reads are appended to read_log as (address, data).

    STATUS bit 11 (held) is set at the end of every cycle in which
    south_valid shows a result with status bit 8, and cleared at the end of a
    cycle in which the core reads STATUS. A read in the cycle of such a result
    returns the bit as it stood before, and the bit stays set. Only a core
    reset clears it otherwise.
    """

    def __init__(self, corr_bits=8):
        self.partitions = [Subcarrier(corr_bits) for _ in range(SUBCARRIERS)]
        self.spine = Spine()
        self.queue = deque()
        self.read_log = []
        self.reset()

    def reset(self):
        """State after both resets have ended."""
        for partition in self.partitions:
            partition.reset()
        self.spine.reset()
        self.transport = [None] * SUBCARRIERS
        self.reset_history = [True] * SYNC_STAGES
        self._reset_registers()
        self.request = None
        self.request_level = False
        self.request_sync = [False] * SYNC_STAGES
        self.ack = False
        self.ack_history = deque([False] * HOST_RETURN_CYCLES, HOST_RETURN_CYCLES)
        self.host_waits_low = False

    def _reset_registers(self):
        self.window_start = 0
        self.freqs = [0] * SUBCARRIERS
        self.held = False

    # ------------------------------------------------------------------------
    #  Register port
    # ------------------------------------------------------------------------

    def write(self, addr, data):
        self.queue.append((True, addr & 0xFF, data & 0xFFFFFFFF))

    def read(self, addr):
        self.queue.append((False, addr & 0xFF, 0))

    def register_value(self, addr):
        south = self.spine.south
        if addr == ADDR_ID:
            return ID_VALUE
        if addr == ADDR_WINDOW_START:
            return self.window_start
        if addr == ADDR_STATUS:
            return south["status"] | (HELD_STATUS if self.held else 0)
        if addr == ADDR_RESULT_COUNT:
            return self.spine.result_count
        if addr == ADDR_DISPERSION:
            return south["dispersion"] & 0xFFFFFFFF
        if addr == ADDR_FREQ_OFFSET:
            return south["freq_offset"] & 0xFFFFFFFF
        if ADDR_FREQ0 <= addr < ADDR_FREQ0 + SUBCARRIERS:
            return self.freqs[addr - ADDR_FREQ0] & 0xFFFF
        return 0

    def _register_write(self, addr, data):
        if addr == ADDR_WINDOW_START:
            self.window_start = data & 0x7FF
        elif ADDR_FREQ0 <= addr < ADDR_FREQ0 + SUBCARRIERS:
            self.freqs[addr - ADDR_FREQ0] = signed16(data)

    def _host(self):
        """Request level for this cycle, as the register side drives it."""
        ack_seen = self.ack_history[0]
        if self.request_level:
            if ack_seen:
                self.request_level = False
                self.host_waits_low = True
        elif self.host_waits_low:
            self.host_waits_low = ack_seen
        elif self.queue and not ack_seen:
            self.request = self.queue.popleft()
            self.request_level = True

    def _core_port(self, in_reset):
        """Core side of the handshake: synchronizer, access and acknowledge."""
        if in_reset:
            self.request_sync = [False] * SYNC_STAGES
            self.ack = False
            return None
        access = None
        synced = self.request_sync[-1]
        if synced and not self.ack:
            access = self.request
            self.ack = True
        elif not synced and self.ack:
            self.ack = False
        self.request_sync = [self.request_level] + self.request_sync[:-1]
        return access

    # ------------------------------------------------------------------------
    #  One core cycle
    # ------------------------------------------------------------------------

    def step(self, lanes, core_rst_n=1):
        """lanes: eight (valid, sof, data) tuples for this cycle."""
        in_reset = not (core_rst_n and all(self.reset_history))
        self.reset_history = [bool(core_rst_n)] + self.reset_history[:-1]

        reports = []
        for partition, (valid, sof, data) in zip(self.partitions, lanes):
            reports.append(partition.step(valid, sof, data, self.window_start, core_rst_n))

        arriving = self.transport
        self.transport = [None] * SUBCARRIERS if in_reset else reports
        result = self.spine.step(arriving, self.freqs, in_reset)

        self._host()
        access = self._core_port(in_reset)
        if in_reset:
            self._reset_registers()
        elif access is not None:
            write, addr, data = access
            if write:
                self._register_write(addr, data)
            else:
                self.read_log.append((addr, self.register_value(addr)))

        # held flag, after a read in this cycle has taken it
        if not in_reset:
            if result is not None and result["status"] & DEGENERATE_STATUS:
                self.held = True
            elif access is not None and not access[0] and access[1] == ADDR_STATUS:
                self.held = False
        self.ack_history.append(self.ack)
        return result

    def idle(self):
        """True when no register access is queued or in flight."""
        return not (self.queue or self.request_level or self.host_waits_low or self.ack)
