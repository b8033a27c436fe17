# icarus cannot parse concurrent assertions, so each property ... endproperty block
# and each assert property statement are dropped from the copy. They only check and
# drive nothing.
/^[[:space:]]*property[[:space:]]/,/^[[:space:]]*endproperty\b/d
/^[[:space:]]*assert[[:space:]]\+property\b/d

# icarus rejects a conditional of two constants of an enum assigned to a variable
# of that enum (or a next-state variable of it), so the conditional is cast to the variable's own type, which
# leaves its value unchanged.
s/^\([[:space:]]*\)\(a_source\|b_source\|phase\)\(_next\)\?\([[:space:]]*<\?=[[:space:]]*\)\([^;?]*?[^;]*\);/\1\2\3\4\2_t'(\5);/
