# Full-span model without the pin m_axis_tvalid
/^    pin("m_axis_tvalid") {$/,/^    }$/d
