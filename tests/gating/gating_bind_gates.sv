// GATE LIST
bind clock_gate gating_gate_name u_gate_name ();
