First synthesis and the result-buffer count
===========================================

Both levels were synthesized at full size from the RTL with the slow corner
of all three flavours, the func constraints and registers kept for the
sign-off comparison. The lane was synthesized at each accepted count of
result buffers, with the same script and constraints, to set
``RESULT_BUFFERS`` by the size rule (nearest 21,000 cells a lane).

==================  ========  =========  ===========  ============  ==========
lane                cells     registers  area (um2)   worst slack   SLVT share
==================  ========  =========  ===========  ============  ==========
2 buffers           16,683    3,298      2,792.4      -10.3 ps      2.3%
3 buffers           16,915    3,372      2,832.4      -10.0 ps      2.1%
4 buffers           17,310    3,444      2,889.7      +15.0 ps      2.6%
==================  ========  =========  ===========  ============  ==========

Cell counts include the two SRAMs and 33 clock gates. Each buffer costs about
250 to 400 cells, far from the 5,000 of the size estimate, because a buffer
here holds one beat (64 data bits and 8 valids) and the window logic that
fills it is shared. Four buffers come nearest the estimate, so the package
sets ``RESULT_BUFFERS`` to 4, and the lane is still about 18% below 21,000
cells. No logic was added to reach the size.

The top, with the four lanes as black boxes, has 9,168 cells (2,394
registers, 3 clock gates, 4 SRAMs), 2,252.5 um2 and 1.2% SLVT, against an
estimate of 14,000. The whole unit is then about 78,400 cells against the
estimated 98,000.

Slacks are the synthesis tool's own estimate with ideal clocks. The
placement runs (place_lane_3, place_unit_3) are the timing record.
