s/(link_count >= 9'd48)/(link_count >= 9'd47)/
