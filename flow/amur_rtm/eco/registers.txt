# patch register   register of the 1.1 rtl          a start register on the same clock tree, near the rtl's
drop_event         u_framer.drop_event              u_framer.flit_event
increments[{j}]    u_counters.increments[8][{j}]    u_counters.increments[7][{j}]
counts[{i}]        u_counters.counts[8][{i}]        u_counters.counts[7][{i}]
snap_data[{i}]     u_counters.snap_data[{i+256}]    u_counters.snap_data[{i+224}]
counters[{i}]      u_regs.counters[8][{i}]          u_regs.counters[7][{i}]
