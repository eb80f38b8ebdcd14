# Release 2.1's fix in release 2.0's final layout: push = detect_now & (held != 4 | pop) becomes
# detect_now & fifo_room, with fifo_room = (held != 4) | (desc_valid_q & desc_ready) built by the peak
# detector's spare AND-OR gate. The gate takes over the two loads of "held != 4" that decide a push: the push
# gate, ahead of the buffer's write enable, pointer and count, and the FIFO_OVERFLOW event of IRQ_STATUS.
# Its other loads, FIFO_LEVEL's read path, keep the old net. The overflow event's register sits 600 um away
# in the core registers' region: the group's inverter pair drives that wire, so that the push path sees only
# short wires. Net names are those of release 2.0's final database.

set eco_spares {spare_peak_detector_0_ao21 spare_peak_detector_0_inv_a spare_peak_detector_0_inv_b}

set eco_new_nets {u_peak_detector.fifo_room u_peak_detector.fifo_room_n u_peak_detector.fifo_room_event}

# instance, pin, net it leaves (empty for an open pin), net it joins
set eco_edits {
    {spare_peak_detector_0_ao21 A1 spare_peak_detector_0_low_2 net11988}
    {spare_peak_detector_0_ao21 A2 spare_peak_detector_0_low_2 net11791}
    {spare_peak_detector_0_ao21 B1 spare_peak_detector_0_low_2 _001519_}
    {spare_peak_detector_0_ao21 X {} u_peak_detector.fifo_room}
    {_096370_ B_N _001519_ u_peak_detector.fifo_room}
    {spare_peak_detector_0_inv_a A spare_peak_detector_0_low_1 u_peak_detector.fifo_room}
    {spare_peak_detector_0_inv_a Y {} u_peak_detector.fifo_room_n}
    {spare_peak_detector_0_inv_b A spare_peak_detector_0_low_1 u_peak_detector.fifo_room_n}
    {spare_peak_detector_0_inv_b Y {} u_peak_detector.fifo_room_event}
    {_096514_ A1 net15894 u_peak_detector.fifo_room_event}
}

# what each joined net must be in the start, by its driver: desc_valid_q, desc_ready's input buffer, and
# the NAND of desc_valid_q & buffer_count_q[0] with buffer_count_q[1] (held != 4)
set eco_drivers {
    net11988 {u_peak_detector.desc_valid_q$_DFFE_PP0P_ Q}
    net11791 {input11791 X}
    _001519_ {_072343_ Y}
    net15894 {load_slew16148 X}
}
