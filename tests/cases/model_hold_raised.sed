# A model whose hold at smp_valid is 100 ps higher: the first value of its rising hold table gains
# a leading 1
/pin("smp_valid")/,/timing_type : setup_rising/{
  /timing_type : hold_rising/,/values("/s/values("/values("1/
}
