// ==========================================================================
// slicer_track.svh: soft values as timing_rec gives them
// ==========================================================================

// A point loads soft_value with soft_valid, and the next point is at least
// four samples away, so the value holds in the bit_valid cycle after it.
always @(posedge formal_clock) begin
  if (formal_step != 0 && $past(soft_valid)) begin
    assume (soft_value == $past(soft_value));
  end
end
