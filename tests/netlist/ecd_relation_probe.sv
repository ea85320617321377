// Period relation registers for the reset check

// Every register of the relation, which the partition ports show only once a
// partition runs and takes a reference
bind ecd_period_relation ecd_xcheck_probe #(
  .WIDTH (260),
  .NAME  ({"eligible_seen,elder,start_history,near,zero_seen,last_seen,late_seen,one,offset,offset_known,ahead,behind,",
          "count_known,chosen,chosen_found,chosen_lone,chosen_known,chosen_zero_at,chosen_one_at"})
) u_reset_relation (
  .value ({eligible_seen, elder, start_history, near, zero_seen, last_seen, late_seen, one, offset, offset_known, ahead,
           behind, count_known,
           chosen, chosen_found, chosen_lone, chosen_known, chosen_zero_at, chosen_one_at})
);
